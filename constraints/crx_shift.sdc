# scan shift at 20 MHz; the divider gates pass every clk_core pulse, so clk_acq and
# clk_bit are clk_core itself here
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name hclk -period 50.0 [get_ports hclk]

# uncertainty: 3% of the period for setup, 0.05 ns for hold
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
set_case_analysis 1 [get_ports scan_mode] ;# shift mode: gates open, resets bypassed
set_case_analysis 1 [get_ports scan_en] ;# shift mode: chains load

source constraints/crx_common.sdc
source /opt/signoff/sdc.tcl

# every port at half the period of its clock
set core_outside [at_mean_arrival clk_core]
# chain 7 holds the hclk flops, chains 0 to 6 the clk_core tree's
set core_inputs [get_ports {reset_n divider_sync scan_en scan_mode sample_* record_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 25.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {record_data[*] record_last record_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 25.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set hclk_outside [at_mean_arrival hclk]
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set_input_delay {*}$hclk_outside -max 25.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set hclk_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_output_delay {*}$hclk_outside -max 25.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs
