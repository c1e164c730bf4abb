source flow/corners.tcl

detailed_route -output_drc $stage_output/drc.rpt -verbose 1

# slew, load, setup and hold on extracted wires, each round routed again
set hold_setup_args {}
if {[info exists hold_setup_margin]} {
    set hold_setup_args [list -hold_args [list -setup_margin $hold_setup_margin]]
}
repair_routed_timing -hold_margin 0.16 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args {-case_ports -slew_margin 10} {*}$hold_setup_args
check_antennas -report_file $stage_output/antenna.rpt

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
