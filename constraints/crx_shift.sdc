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
set core_inputs [get_ports {reset_n divider_sync scan_en scan_mode scan_in[*] sample_* record_ready}]
set_input_delay {*}$core_outside -max 25.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out[*] record_data[*] record_last record_valid}]
set_output_delay {*}$core_outside -max 25.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set hclk_outside [at_mean_arrival hclk]
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 25.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set hclk_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 25.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs
