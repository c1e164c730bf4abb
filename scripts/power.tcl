source scripts/power_session.tcl
source scripts/unit_groups.tcl

# units of the power table, by the names that synthesis keeps on registers and srams
set unit_patterns {
    first_pass   {g_channel*}
    store        {u_store* u_bank[0-9]*}
    arbiter      {u_bank_arbiter*}
    second_pass  {u_second_pass*}
    decoder      {u_bit_decoder*}
    host         {u_host*}
    ingress      {u_ingress* u_clocking*}
}
set unit_labels {
    first_pass   "first pass"
    store        "store and banks, logic"
    sram         "store and banks, srams"
    arbiter      "bank arbiter"
    second_pass  "second pass"
    decoder      "bit decoder"
    host         "host"
    ingress      "ingress and clocking"
    clock_tree   "clock tree"
    other        "not attributed"
}
set units [unit_groups $block]

# Every cell that drives a clock (tree buffers, clock gates and the divider) counts as
# clock tree, whichever unit its name or neighbours give it.
set scene [sta::cmd_scene]
set totals [dict create]
set cells [dict create]
foreach unit [dict keys $unit_labels] {
    dict set totals $unit {0.0 0.0 0.0 0.0}
    dict set cells $unit 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit sram
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    } elseif {[dict exists $units $inst]} {
        set unit [dict get $units $inst]
    } else {
        set unit other
    }
    set cell [sta::db_inst_to_sta $inst]
    if {$unit ne "sram"} {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} {
                set unit clock_tree
                break
            }
        }
    }
    set power [sta::instance_power $cell $scene]
    set sum {}
    foreach part [dict get $totals $unit] value $power {
        lappend sum [expr {$part + $value}]
    }
    dict set totals $unit $sum
    dict incr cells $unit
}

# The rows must add up to the design's own total, or a cell was left out.
set design [sta::design_power $scene]
set design_total [lindex $design 3]
set row_total 0.0
dict for {unit power} $totals {
    set row_total [expr {$row_total + [lindex $power 3]}]
}
if {$design_total <= 0.0 || abs($row_total - $design_total) > 0.001 * $design_total} {
    puts [format "FAIL units add up to %.4f mW, the design to %.4f mW" \
        [expr {1e3 * $row_total}] [expr {1e3 * $design_total}]]
    exit 1
}

report_power -digits 3

set voltage 1.8
puts "power by unit (mW), corner tt_025C_1v80, [file tail $::env(CHECK_INPUT)]"
puts [format "%-24s %6s %9s %9s %9s %9s %6s" unit cells internal switching leakage total share]
dict for {unit label} $unit_labels {
    lassign [dict get $totals $unit] internal switching leakage total
    puts [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f %5.1f%%" $label [dict get $cells $unit] \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
        [expr {1e3 * $total}] [expr {100.0 * $total / $design_total}]]
}
lassign $design internal switching leakage total
puts [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f %5.1f%%" total [tcl::mathop::+ {*}[dict values $cells]] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
    [expr {1e3 * $total}] 100.0]
puts ""

# One supply pair feeds every cell and sram, so each rail carries the whole current.
puts "power by rail, at $voltage V"
puts [format "%-16s %9s %9s" rail mW mA]
foreach rail {"vccd1 (VPWR)" "vssd1 (VGND)"} {
    puts [format "%-16s %9.3f %9.3f" $rail [expr {1e3 * $total}] [expr {1e3 * $total / $voltage}]]
}
