set design $::env(DESIGN_TOP)
# the floorplan's numbers: flow/settings/<design>.tcl
source $::env(FLOW_SETTINGS)
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)

read_liberty $::env(SLOW_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

if {[file extension $stage_input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach view $::env(MACRO_LEFS) {
        read_lef $view
    }
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# signals on met1 to met4, met5 carries the supplies only
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}

set dbu [$block getDbUnitsPerMicron]
