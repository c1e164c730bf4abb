source flow/setup.tcl

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Fixed cells go into the row nearest the point asked for, on the first free sites
# outward from it; taps are kept clear of, and cells placed here by four sites, which
# leaves their pins reachable (abutting clock gates at the centre put a gcell edge
# below them one track over).
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc place_fixed {inst x y} {
    global rows site_width taken
    set gap [expr {4 * $site_width}]
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        set width [[$inst getMaster] getWidth]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($row_x - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $row_x]
        }
    }
    lassign $best distance row row_x
    set box [$row getBBox]
    set row_y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set start [expr {[$box xMin] + (($row_x - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
            set free 1
            foreach span $spans {
                if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $candidate $row_y
                $inst setPlacementStatus FIRM
                dict lappend taken $row_y [list [expr {$candidate - $gap}] [expr {$candidate + $width + $gap}]]
                return
            }
        }
    }
    error "place: no free site for [$inst getName]"
}

# The clock gates of clk_core, clk_acq and clk_bit stand side by side at the band's
# centre, above the gap in the south row that clk_core runs up (between banks 5 and 6 in
# crx); the settings may name the gap's macros and a macro of the north row.
if {![info exists clock_gate_gap]} {
    set clock_gate_gap {u_bank5/u_macro u_bank6/u_macro}
    set clock_gate_north u_bank1/u_macro
}
set west [[$block findInst [lindex $clock_gate_gap 0]] getBBox]
set east [[$block findInst [lindex $clock_gate_gap 1]] getBBox]
set north [[$block findInst $clock_gate_north] getBBox]
set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]
set centre_y [expr {([$west yMax] + [$north yMin]) / 2}]
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" u_clocking/*]
foreach name [lsort [lmap gate $gates {get_full_name $gate}]] {
    place_fixed [$block findInst $name] $centre_x $centre_y
}

# each sram port's clock gate beside the port's clock pin
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term {clk0 clk1} {
        set iterm [$inst findITerm $term]
        set driver [[$iterm getNet] getFirstOutput]
        set gate [$driver getInst]
        if {![string match sky130_fd_sc_hd__sdlclkp* [[$gate getMaster] getName]]} {
            error "place: [$inst getName]/$term is not driven by a clock gate"
        }
        set pin [$iterm getBBox]
        place_fixed $gate [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
}

# The band between crx's bank rows offers about 3.4 mm2 for 0.58 mm2 of cells after
# repair, 17% on average. A target density of 0.35 spreads the logic over about half of
# it, so that the west half keeps no dense heap and the east half carries the decoders'
# and output's wires. Unit regions at that density were tried and dropped: they pulled
# every bank's write port to the same inner channels, which overflowed (runs 08). The
# density and the regions are settings of each design.
source flow/fanout_trees.tcl
set wide_nets [wide_net_drivers $block]
build_macro_trees $block
if {$place_padding > 0} {
    set_placement_padding -global -left $place_padding -right $place_padding
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4} \
        -left 0 -right 0
}
if {[info exists unit_regions] && [llength $unit_regions]} {
    source flow/unit_regions.tcl
}
global_placement -timing_driven -density $place_density
rebuild_wide_nets $block $wide_nets
estimate_parasitics -placement

# The configuration registers drive every channel; a fanout limit for this repair only
# lets it buffer them by placement. scan_en is held by case analysis in both modes, so
# its tree needs -case_ports.
set_max_fanout 16 [current_design]
repair_design -case_ports

# Spare cells for a later metal-only change: a group every 300 um over the band, each of
# two inverters, two nand2, two nor2, a mux2, an a21oi, a flop with reset and a scan flop
# with reset, all inputs on the group's own tie-low cell; the mix is a setting. The gates
# are dont_touch so that repair leaves them; the flops stay free, because a dont_touch
# flop stops the tree builder. The band lies between the macros north and south of the
# core's middle, or, where the settings name them (spare_band), between the top of a
# south row macro and the bottom of a north row macro, past the band's corner blocks.
set spare_pitch 300.0
set keep_out 20.0
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_edge [$core yMax]
set south_edge [$core yMin]
if {[info exists spare_band]} {
    set south_edge [[[$block findInst [lindex $spare_band 0]] getBBox] yMax]
    set north_edge [[[$block findInst [lindex $spare_band 1]] getBBox] yMin]
} else {
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMin] > $middle} {
            set north_edge [expr {min($north_edge, [$box yMin])}]
        } elseif {[$box yMax] < $middle} {
            set south_edge [expr {max($south_edge, [$box yMax])}]
        }
    }
}
set spare_count 0
set group 0
for {set y [expr {$south_edge + $spare_pitch / 2 * $dbu}]} {$y < $north_edge} {set y [expr {$y + $spare_pitch * $dbu}]} {
    for {set x [expr {[$core xMin] + $spare_pitch / 2 * $dbu}]} {$x < [$core xMax]} {set x [expr {$x + $spare_pitch * $dbu}]} {
        set clear 1
        foreach inst $macros {
            set box [$inst getBBox]
            set margin [expr {$keep_out * $dbu}]
            if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                set clear 0
            }
        }
        if {!$clear} continue
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm LO] connect $low
        $tie setLocation [expr {int($x)}] [expr {int($y)}]
        $tie setPlacementStatus PLACED
        set index 0
        foreach kind $spare_mix {
            set spare [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$kind] spare_${group}_$index]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $spare setLocation [expr {int($x) + ($index + 1) * 4 * $site_width}] [expr {int($y)}]
            $spare setPlacementStatus PLACED
            if {![regexp {^s?dfrtp_} $kind]} {
                set_dont_touch [get_cells [$spare getName]]
            }
            incr index
            incr spare_count
        }
        incr group
    }
}
global_connect
puts "place: $spare_count spare cells in $group groups"

foreach inst $macro_tree_buffers {
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
