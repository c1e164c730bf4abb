# setup and hold at both corners, slew and load, utilization
set timing [open $stage_output/timing.rpt w]
close $timing
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 2 -digits 3 >> $stage_output/timing.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 2 -digits 3 >> $stage_output/timing.rpt
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3 >> $stage_output/timing.rpt
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3 >> $stage_output/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_output/timing.rpt

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $stage_output/summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
