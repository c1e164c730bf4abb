# The folder holds copies of the hand-off netlist, SPEF and SDC only, so that the SDC can
# reach nothing of the repository or the sign-off.
set design $::env(DESIGN_TOP)
set slack_script [file normalize scripts/port_slack.tcl]
cd $::env(CHECK_DIR)

read_liberty $::env(VIEW_CELLS)
foreach view $::env(CHECK_MACROS) {
    read_liberty $view
}
read_verilog $design.v
link_design $design
source $::env(VIEW_TIMING_SETUP)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated} $annotation -> bare] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    puts "FAIL no annotation counts in the report"
    exit 1
}
if {$partial > 0} {
    puts "FAIL $partial drivers are only partly annotated by $::env(CHECK_SPEF)"
    exit 1
}
puts "views: $bare drivers without parasitics in [file tail $::env(CHECK_SPEF)]"

write_sdc -no_timestamp -digits 6 $::env(CHECK_CONSTRAINTS).new
file rename -force $::env(CHECK_CONSTRAINTS).new $::env(CHECK_CONSTRAINTS)

source $slack_script
