read_liberty $::env(SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set case $::env(HELD_CASE_NAME)
read_verilog tests/cases/reset_arc_held/$case.v
link_design $case

initialize_floorplan -site unithd -die_area {0 0 40 40} -core_area {5 5 35 35}
source $::env(TRACKS_TCL)
place_pins -hor_layers met3 -ver_layers met2

# every cell on one spot, then legalized
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setLocation 10000 10880
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

write_db $::env(STAGE_OUTPUT)/$case.odb
