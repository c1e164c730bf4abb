# The sram branch over a large core (crx_deep), built by hand in two levels of inverter
# trunks. The port gates are grouped by place into clusters no wider than
# sram_cluster_span um, each driven by the last inverter of its own trunk. The clusters
# fall into sram_zones columns by rows of the core, and each zone has a hub, reached from
# the root by a trunk of its own. A trunk has an inverter beside its driver and then one
# every sram_trunk_step um or less, an even count in all, and runs east or west first and
# then north or south, or the other way round where fewer of its inverters then fall on
# macros. Both trunks north of the root once ran up one column, where global routing left
# a gcell edge one track over. The clusters that arrive early get delay cells at the start of their trunks.
# The tree builder had made each zone's tree two to four levels deep, which put the bank
# pairs at the rows' ends 0.6 ns behind the pair at the rows' middle.

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# the macro, with its halo, that a point falls on, or none
proc macro_at {x y} {
    global macros halo_x halo_y dbu
    set margin_x [expr {round(($halo_x + 5) * $dbu)}]
    set margin_y [expr {round(($halo_y + 5) * $dbu)}]
    foreach inst $macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin_x && $x < [$box xMax] + $margin_x \
                && $y > [$box yMin] - $margin_y && $y < [$box yMax] + $margin_y} {
            return [list [expr {[$box yMin] - $margin_y}] [expr {[$box yMax] + $margin_y}]]
        }
    }
    return {}
}

# a point moved north or south out of any macro and its halo
proc clear_point {x y} {
    set span [macro_at $x $y]
    if {[llength $span]} {
        lassign $span bottom top
        set y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
    }
    list $x $y
}

# the points of an L from one point to another, at the given distances along it
proc l_points {x0 y0 x1 y1 upright distances} {
    set points {}
    set first [expr {$upright ? abs($y1 - $y0) : abs($x1 - $x0)}]
    foreach distance $distances {
        set along [expr {min($distance, $first)}]
        set across [expr {max(0, $distance - $first)}]
        if {$upright} {
            lappend points [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $across}] [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
        } else {
            lappend points [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $across}]
        }
    }
    return $points
}

set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__$sram_trunk_cell]
set stage_count 0
proc trunk_stage {input_net x y} {
    global block inverter stage_count
    set stage [odb::dbInst_create $block $inverter clkbuf_sram_trunk_$stage_count]
    set net [odb::dbNet_create $block clknet_sram_trunk_$stage_count]
    incr stage_count
    $net setSigType CLOCK
    [$stage findITerm A] connect $input_net
    [$stage findITerm Y] connect $net
    $stage setLocation [expr {round($x - [$inverter getWidth] / 2)}] [expr {round($y)}]
    $stage setPlacementStatus PLACED
    return $net
}

# A trunk from a driver's net and place to a place; returns the name of its first
# inverter and its last net.
proc trunk {input_net x0 y0 x1 y1} {
    global dbu sram_trunk_step stage_count
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {max(1, int(ceil($length / ($sram_trunk_step * $dbu))))}]
    if {$segments % 2 == 0} {
        incr segments
    }
    set distances {}
    for {set index 1} {$index <= $segments} {incr index} {
        lappend distances [expr {$index * $length / $segments}]
    }
    set best ""
    foreach upright {0 1} {
        set points [l_points $x0 $y0 $x1 $y1 $upright $distances]
        set covered 0
        foreach {x y} $points {
            if {[llength [macro_at $x $y]]} {
                incr covered
            }
        }
        if {$best eq "" || $covered < [lindex $best 0]} {
            set best [list $covered $upright $points]
        }
    }
    lassign $best covered upright points
    lassign [l_points $x0 $y0 $x1 $y1 $upright [list [expr {min(20 * $dbu, $length / 2)}]]] start_x start_y
    set first clkbuf_sram_trunk_$stage_count
    set net [trunk_stage $input_net $start_x $start_y]
    foreach {x y} $points {
        set net [trunk_stage $net $x $y]
    }
    list $first $net
}

proc centre_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]
}

# clusters: the two nearest clusters merge while their gates span sram_cluster_span um
# or less, east to west plus north to south
set clusters {}
foreach gate_pin $sram_gate_pins {
    lappend clusters [list $gate_pin]
}
proc cluster_span {cluster} {
    set xs {}
    set ys {}
    foreach gate_pin $cluster {
        set box [[$gate_pin getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
while 1 {
    set best ""
    for {set first 0} {$first < [llength $clusters]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $clusters]} {incr second} {
            set span [cluster_span [concat [lindex $clusters $first] [lindex $clusters $second]]]
            if {$span <= $sram_cluster_span * $dbu && ($best eq "" || $span < [lindex $best 0])} {
                set best [list $span $first $second]
            }
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best span first second
    set merged [concat [lindex $clusters $first] [lindex $clusters $second]]
    set clusters [lreplace [lreplace $clusters $second $second] $first $first $merged]
}

# zones of the core, each with its hub at the centre of its clusters
lassign $sram_zones columns zone_rows
set core [$block getCoreArea]
set zone_clusters [dict create]
foreach cluster $clusters {
    lassign [centre_of [lmap gate_pin $cluster {$gate_pin getInst}]] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / [$core dx]))}]
    set row [expr {min($zone_rows - 1, int(($y - [$core yMin]) * $zone_rows / [$core dy]))}]
    dict lappend zone_clusters "$column $row" $cluster
}

set root_box [$root getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [$root_box yMin]
set cluster_starts {}
set cluster_pins {}
dict for {zone zone_list} $zone_clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach cluster $zone_list {
        lassign [centre_of [lmap gate_pin $cluster {$gate_pin getInst}]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [clear_point [expr {round($sum_x / [llength $zone_list])}] [expr {round($sum_y / [llength $zone_list])}]] hub_x hub_y
    lassign [trunk $sram_net $root_x $root_y $hub_x $hub_y] first hub_net
    foreach cluster $zone_list {
        lassign [clear_point {*}[centre_of [lmap gate_pin $cluster {$gate_pin getInst}]]] x y
        lassign [trunk $hub_net $hub_x $hub_y $x $y] first net
        foreach gate_pin $cluster {
            $gate_pin connect $net
        }
        lappend cluster_starts $first
        set pins {}
        foreach gate_pin $cluster {
            set gate_clock [sta::db_to_sta_pin [[$gate_pin getInst] findITerm GCLK]]
            lappend pins [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == input"]
        }
        lappend cluster_pins [concat {*}$pins]
    }
    puts [format "sram trunk: zone %s, hub at %.0f %.0f um, %d clusters" $zone [expr {$hub_x / $dbu}] \
        [expr {$hub_y / $dbu}] [llength $zone_list]]
}
global_connect
puts "sram trunk: [llength $clusters] clusters of [llength $sram_gate_pins] gates, $stage_count inverters"

# Clusters whose mean arrival lies over sram_cluster_tolerance ns before the latest
# cluster's get delay cells ahead of their trunk's first inverter, one at a time; a cell
# that takes the cluster past the latest comes out again.
proc mean_of {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}
estimate_parasitics -placement
set arrivals [lmap pins $cluster_pins {mean_of $pins}]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
puts [format "sram trunk: clusters from %.3f to %.3f ns before delay cells" $earliest $latest]
set delay_cells 0
foreach start $cluster_starts pins $cluster_pins {
    set gap [expr {$latest - [mean_of $pins]}]
    for {set count 0} {$count < 8 && $gap > $sram_cluster_tolerance} {incr count} {
        set box [[$block findInst $start] getBBox]
        set delay_cell [insert_buffer -buffer_cell sky130_fd_sc_hd__$sram_delay_cell -load_pins [get_pins $start/A] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name clkdly_sram_cluster -net_name clknet_sram_cluster_delay]
        estimate_parasitics -placement
        set next_gap [expr {$latest - [mean_of $pins]}]
        if {$next_gap < 0} {
            remove_buffers [get_cells [get_full_name $delay_cell]]
            estimate_parasitics -placement
            break
        }
        set gap $next_gap
        incr delay_cells
    }
}
set arrivals [lmap pins $cluster_pins {mean_of $pins}]
puts [format "sram trunk: %d delay cells, clusters from %.3f to %.3f ns" $delay_cells \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
