source flow/setup.tcl

# synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline comes from the settings: crx's was sized at RTL freeze and crx_deep's from
# its own netlist, each for 44% utilization at 1.6:1 (specification, Floorplan).
set site_width 0.46
set row_height 2.72
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1), utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal met1-met4 -clock met3-met4

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
