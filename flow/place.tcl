source flow/setup.tcl

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The clock gates of clk_core, clk_acq and clk_bit stand side by side at the band's
# centre, above the gap between banks 5 and 6 that clk_core runs up.
set west [[$block findInst u_bank5/u_macro] getBBox]
set east [[$block findInst u_bank6/u_macro] getBBox]
set north [[$block findInst u_bank1/u_macro] getBBox]
set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]
set centre_y [expr {([$west yMax] + [$north yMin]) / 2}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [expr {abs([[$row getBBox] yMin] - $centre_y)}] $row
}]]
set row [lindex $rows 0 1]
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]

# taps already stand in that row
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == [$row_box yMin] && abs([$box xMin] - $centre_x) < 50 * $dbu} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}

set x [expr {[$row_box xMin] + (($centre_x - [$row_box xMin]) / $site_width) * $site_width}]
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" u_clocking/*]
foreach name [lsort [lmap gate $gates {get_full_name $gate}]] {
    set gate [$block findInst $name]
    set width [[$gate getMaster] getWidth]
    set free 0
    while {!$free} {
        set free 1
        foreach span $taken {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
                incr x $site_width
                break
            }
        }
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$row_box yMin]
    $gate setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    incr x [expr {$width + 4 * $site_width}]
}

# The band between the bank rows offers about 3.4 mm2 for 0.58 mm2 of cells after repair,
# 17% on average. A target density of 0.35 spreads the logic over about half of it, so
# that the west half keeps no dense heap and the east half carries the decoders' and
# output's wires. Unit regions at that density were tried and dropped: they pulled every
# bank's write port to the same inner channels, which overflowed (runs 08).
source flow/fanout_trees.tcl
set wide_nets [wide_net_drivers $block]
global_placement -timing_driven -density 0.35
rebuild_wide_nets $block $wide_nets
estimate_parasitics -placement

# The configuration registers drive every channel; a fanout limit for this repair only
# lets it buffer them by placement. scan_en is held by case analysis in both modes, so
# its tree needs -case_ports.
set_max_fanout 16 [current_design]
repair_design -case_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
