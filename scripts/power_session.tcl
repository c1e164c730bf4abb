# typical corner: the cells' tt view and the srams' only one
read_liberty $::env(TYPICAL_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_db $::env(CHECK_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# parasitics of the routed wires
if {$::env(POWER_SPEF) ne ""} {
    set parasitics $::env(POWER_SPEF)
    read_spef $parasitics
} else {
    set parasitics "extracted with [file tail $::env(POWER_RCX_RULES)]"
    extract_parasitics -for_timing -ext_model_file $::env(POWER_RCX_RULES)
}

# activity of the workload window, matched to the nets by name
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Each pin's activity comes from the dump, from a clock of the constraints, from a
# constant or by propagation through a cell. Too few pins from the dump means the dump
# and the netlist no longer match, and the session stops.
set origins [dict create vcd 0]
set pin_count 0
foreach pin [get_pins -hierarchical *] {
    dict incr origins [lindex [get_property $pin activity] 2]
    incr pin_count
}
if {$pin_count == 0} {
    puts "FAIL no pins in the design"
    exit 1
}
set annotated [expr {double([dict get $origins vcd]) / $pin_count}]

puts "activity of $pin_count pins from [file tail $::env(POWER_VCD)], scope $::env(POWER_SCOPE)"
puts [format "%-12s %8s %7s" source pins share]
dict for {origin count} $origins {
    puts [format "%-12s %8d %6.2f%%" $origin $count [expr {100.0 * $count / $pin_count}]]
}
puts "parasitics: $parasitics"
puts ""
if {$annotated < $::env(POWER_MIN_ANNOTATED)} {
    puts [format "FAIL %.2f%% of pins annotated from the dump, under %.2f%%" \
        [expr {100.0 * $annotated}] [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
    exit 1
}
