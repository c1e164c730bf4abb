source flow/corners.tcl

# Only the nets without wires are routed; fill and every cell stay where they are, so
# antennas are cured by metal bridges alone.
detailed_route -output_drc $stage_output/drc.rpt -verbose 1 -bridge_antennas
set violations [check_antennas -report_file $stage_output/antenna.rpt]
puts "eco: $violations antenna violation(s) after routing"
check_placement -verbose

estimate_parasitics -placement
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
