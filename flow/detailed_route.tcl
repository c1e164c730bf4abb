source flow/corners.tcl

detailed_route -output_drc $stage_output/drc.rpt -verbose 1

# slew, load, setup and hold on extracted wires, by the router's own repair
set routed_hold_margin 0.16
source $::env(ROUTED_REPAIR)
check_antennas -report_file $stage_output/antenna.rpt

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
