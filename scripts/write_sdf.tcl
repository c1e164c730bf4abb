# one corner a session, from the corner's sign-off parasitics
set corner $::env(SDF_CORNER)
read_liberty $::env(SDF_CELLS)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_db $::env(SDF_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(SDF_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated} $annotation -> missing]} {
    puts "FAIL no annotation report for $::env(SDF_SPEF)"
    exit 1
}
write_sdf -divider . $::env(SDF_OUTPUT)
puts "PASS sdf at $corner from $::env(SDF_SPEF), $missing drivers without parasitics"
