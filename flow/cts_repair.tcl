source flow/corners.tcl
estimate_parasitics -placement

# Slew and load behind the tree, then setup at ss and hold at both corners. The slew
# margin covers the sign-off extraction, which reads a little more capacitance, and
# the nets held by case analysis (scan_en) are repaired too. Setup repair aims at 1.4 ns,
# so that the logic spread over the band keeps the margin of the packed placement before
# it, for 1.4% more cell area (runs 08).
repair_design -case_ports -slew_margin 10

# Leaves whose registers see more than clock_leaf_slew at ss take the next larger cell.
# Sign-off holds register clock pins to 150 ps at tt, and with the sram port gates in the
# register tree a few buf_8 leaves reached 159 ps there (run 16).
if {$clock_leaf_slew > 0} {
    set larger {buf_1 buf_4 buf_2 buf_4 buf_4 buf_8 buf_6 buf_12 buf_8 buf_12 buf_12 buf_16
        inv_1 inv_4 inv_2 inv_4 inv_4 inv_8 inv_6 inv_12 inv_8 inv_12 inv_12 inv_16
        clkbuf_1 clkbuf_4 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16
        clkinv_1 clkinv_4 clkinv_2 clkinv_4 clkinv_4 clkinv_8 clkinv_8 clkinv_16}
    set slow_leaves {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] > $clock_leaf_slew} {
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    set resized 0
    foreach name [dict keys $slow_leaves] {
        set size [string map {sky130_fd_sc_hd__ ""} [get_property [get_lib_cells -of_objects [get_cells $name]] name]]
        if {[dict exists $larger $size]} {
            replace_cell [get_cells $name] sky130_fd_sc_hd__[dict get $larger $size]
            incr resized
        }
    }
    puts "clock leaves: $resized of [dict size $slow_leaves] over $clock_leaf_slew ns at ss take a larger cell"
    estimate_parasitics -placement
}

repair_timing -setup -setup_margin 1.4

# Hold repair may take setup slack down to hold_setup_margin where the settings give one
# (crx_deep): a path that has less then keeps its slack, and the delay goes on the short
# path's own branch further up.
set hold_setup_args {}
if {[info exists hold_setup_margin]} {
    set hold_setup_args [list -setup_margin $hold_setup_margin]
}
repair_timing -hold -hold_margin 0.15 {*}$hold_setup_args
repair_design -case_ports -slew_margin 10

# The timer gives nets that case analysis holds no slew at all, so the scan_en and
# scan_mode trees are repaired with it lifted, and the constraints are read again.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
read_sdc $::env(FUNC_SDC)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
