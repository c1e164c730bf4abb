set top $::env(DESIGN_TOP)
set_thread_count $::env(NUM_THREADS)

# standard cells at ss first, so their time unit counts; sram views last
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef -library $view
}

# registers pair by name with the source, for the sign-off structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# configuration defines, none for crx
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design $top

# the always-enabled gate at the root of clk_core would otherwise fold away
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)
report_design_area
report_cell_usage
report_checks -path_count 5
write_netlist -flat $::env(SYNTH_NETLIST)
