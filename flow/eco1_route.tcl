source flow/corners.tcl

# Only the nets without wires are routed; the router also repairs what they disturb.
detailed_route -output_drc $stage_output/drc.rpt -verbose 1
set violations [check_antennas -report_file $stage_output/antenna.rpt]
puts "eco: $violations antenna violation(s) after routing"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

estimate_parasitics -placement
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
