source flow/corners.tcl

# The sram inputs carry a gate area from the run-time LEF copies, so their nets are
# checked too; a margin of 30 percent leaves room for the detailed routes. Moved pins
# leave their guides, so each round routes the nets with new or moved pins again before
# the check. A full route in each round gave other results than the global route stage,
# once with a gcell edge one track over.
set rounds 0
set violations 1
while {$violations && $rounds < 3} {
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    check_placement -verbose
    file delete -force $stage_output/congestion.rpt
    global_route -end_incremental -congestion_report_file $stage_output/congestion.rpt
    check_overflow $stage_output/congestion.rpt
    set violations [check_antennas -report_file $stage_output/antenna.rpt]
    incr rounds
    puts "antenna round $rounds: $violations net(s) left"
}

estimate_parasitics -global_routing
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
