source flow/corners.tcl

set congestion $stage_output/congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 150 -congestion_report_file $congestion -verbose
check_overflow $congestion
estimate_parasitics -global_routing

# Nets that case analysis holds (the scan_en and scan_mode trees) get no slew from the
# timer and read far longer on global routes than on the placement, so they are
# repaired here with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
read_sdc $::env(FUNC_SDC)
repair_design -case_ports -slew_margin 10
set hold_setup_args {}
if {[info exists hold_setup_margin]} {
    set hold_setup_args [list -setup_margin $hold_setup_margin]
}
repair_timing -hold -hold_margin 0.05 {*}$hold_setup_args

# the moved cells and the nets they touch are routed again
global_route -start_incremental
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

estimate_parasitics -global_routing
report_clock_skew -digits 3
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
