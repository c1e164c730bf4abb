# ideal clocks until the tree is built; the flow sets clock_tree_built and reads this again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The srams have a typical view only (tt, 1.8 V, 25 C). Their compiler's corner views of a
# sibling macro put the read delay at 1.10 of typical for ss and 1.06 for 1.7 V, which gives
# 1.23 at ss and 1.60 V, and 0.83 at ff and 1.95 V, so the delays take 1.25 and 0.80. Those
# views keep setup and hold as in typical, so setup takes 10% more. Hold keeps the view's
# value: it is negative, and sign-off reads an early factor under 1 on a check as relief.
# The views' 100 C figure is not used: integration notes, SRAM timing budget.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.80 -cell_delay $sram_cells
set_timing_derate -late 1.25 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# board side of every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# The srams' address and mask pins are characterised to 0.04 ns only, which no cell
# drives. OpenSTA takes no limit on a pin, so the flow holds them to 0.15 ns through its
# copies of the views (SRAM_PIN_SLEW in the Makefile) and the rest of the design to this one.
set_max_transition 1.0 [current_design]

# hclk crossings
# Both FIFOs pass Gray pointers and the reset state through two-flop synchronizers,
# so only the wire and cell delay of a crossing is bounded, not its phase.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core] ;# asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk] ;# asynchronous, no hold relation
