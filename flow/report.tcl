source flow/setup.tcl

estimate_parasitics -placement

# timing at ss in func mode
set timing $stage_output/timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $timing
report_checks -path_delay min -group_path_count 1 -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing

# utilization and cell count
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set summary [open $stage_output/summary.txt w]
puts $summary [format "worst_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
report_design_area

