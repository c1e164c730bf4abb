source constraints/crx_grades.sdc

# clk_core and the divided clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]

# The divider gates pass every second and every fourth clk_core pulse. clk_acq and
# clk_bit are timed with clk_core, never grouped.
set gate_filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"
set acq_gate [get_full_name [get_cells -filter $gate_filter u_clocking/*acq*]]
set bit_gate [get_full_name [get_cells -filter $gate_filter u_clocking/*bit*]]
# clk_acq: divider gate output, high for one clk_core pulse in two
create_generated_clock -name clk_acq -master_clock clk_core -source [get_pins $acq_gate/CLK] \
    -edges {1 2 5} [get_pins $acq_gate/GCLK]
# clk_bit: divider gate output, high for one clk_core pulse in four
create_generated_clock -name clk_bit -master_clock clk_core -source [get_pins $bit_gate/CLK] \
    -edges {1 2 9} [get_pins $bit_gate/GCLK]

# ahb
create_clock -name hclk -period $hclk_period [get_ports hclk]

# uncertainty: 3% of each period for setup, 0.05 ns for hold
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $acq_setup_uncertainty [get_clocks clk_acq]
set_clock_uncertainty -setup $bit_setup_uncertainty [get_clocks clk_bit]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_mode] ;# func mode: test bypasses off
set_case_analysis 0 [get_ports scan_en] ;# func mode: no shift

source constraints/crx_common.sdc
source /opt/signoff/sdc.tcl

# west: channelizer samples on clk_acq
set acq_outside [at_mean_arrival clk_acq]
set west [get_ports {sample_phase[*] sample_channel[*] sample_valid sample_timebase[*]}]
set_input_delay {*}$acq_outside -max $sample_input_max $west
set_input_delay {*}$acq_outside -min 0.0 $west

# east: capture dma on clk_core
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $record_ready_max [get_ports record_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports record_ready]
set east [get_ports {record_data[*] record_last record_valid}]
set_output_delay {*}$core_outside -max $record_output_max $east
set_output_delay {*}$core_outside -min 0.0 $east

# south: reset, divider phase and scan at half the clk_core period
# chain 7 holds the hclk flops, so its scan ports are timed on hclk with the ahb ports
set south [get_ports {reset_n divider_sync scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $south
set_input_delay {*}$core_outside -min 0.0 $south
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# north: ahb-lite slave on hclk
set hclk_outside [at_mean_arrival hclk]
set north [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 9.0 $north
set_input_delay {*}$hclk_outside -min 0.0 $north
set_input_delay {*}$hclk_outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 8.0 $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out
set_input_delay {*}$hclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]
