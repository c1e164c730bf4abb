# Resets and enables that reach thousands of registers over the whole band: slew repair
# alone buffers them along one Steiner tree, and its chains reached forty buffers. Each
# such net first gets a tree over its loads split by location: leaf buffers of at most
# leaf_fanout loads, within the placement repair's fanout limit so that it adds no level,
# and branches of fewer as they widen. A buffer is sized by the spread of what it drives,
# so that the long upper branches need no repeaters; repair then only sizes it.
# With a fanout of 20 at every level the upper branches ran across the band on buf_4 and
# repair strung them with repeaters (30 levels on the clk_acq reset, runs 11).
set tree_min_loads 100
set leaf_fanout 16
set tree_buffers {150 sky130_fd_sc_hd__buf_4 600 sky130_fd_sc_hd__buf_8 1e9 sky130_fd_sc_hd__buf_16}

# most loads a buffer takes, by the half perimeter in microns of what it drives; the wide
# branches near the top get two or four, so that no wire crosses the band on one buffer
proc fanout_limit {leaf span} {
    if {$span > 1500} {
        return 2
    }
    if {$span > 600} {
        return 4
    }
    expr {$leaf ? $::leaf_fanout : 8}
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# half perimeter of a cluster's box, in microns
proc cluster_span {cluster} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap entry $cluster {lindex $entry 1}]
    set ys [lmap entry $cluster {lindex $entry 2}]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

proc split_by_location {entries leaf} {
    if {[llength $entries] <= [fanout_limit $leaf [cluster_span $entries]]} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 $half-1] $leaf] \
        [split_by_location [lrange $sorted $half end] $leaf]
}

proc insert_tree_buffer {cluster {location {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [cluster_span $cluster]
    foreach {reach cell} $::tree_buffers {
        if {$span <= $reach} {
            break
        }
    }
    if {[llength $location]} {
        lassign $location x y
    } else {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 2}]] / [llength $cluster]}]
    }
    insert_buffer -buffer_cell $cell -load_pins [lmap entry $cluster {lindex $entry 0}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name tree_buf -net_name tree_net
}

proc build_fanout_tree {net} {
    set level 0
    while 1 {
        set entries {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lappend entries [list $pin {*}[pin_location $pin]]
        }
        if {[llength $entries] <= [fanout_limit [expr {$level == 0}] [cluster_span $entries]]} {
            break
        }
        foreach cluster [split_by_location $entries [expr {$level == 0}]] {
            insert_tree_buffer $cluster
        }
        incr level
    }

    # The root driver, a mux or a port buffer, drives one strong buffer beside it, so
    # that a weak driver needs no repeaters up to the tree's centre.
    if {$level && [llength $entries] > 1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set location {}
        if {[llength $driver]} {
            set location [pin_location [lindex $driver 0]]
        }
        insert_tree_buffer $entries $location
        incr level
    }
    return $level
}

# the wide nets, found before placement buffers them, by their drivers
proc wide_net_drivers {block} {
    set drivers {}
    foreach db_net [$block getNets] {
        if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getITerms]] <= $::tree_min_loads} {
            continue
        }
        set clock_loads 0
        foreach iterm [$db_net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock_loads 1
                break
            }
        }
        if {$clock_loads} {
            continue
        }
        set bterms [$db_net getBTerms]
        if {[llength $bterms]} {
            lappend drivers [list port [[lindex $bterms 0] getName]]
            continue
        }
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $drivers
}

proc driven_net {block driver} {
    if {[lindex $driver 0] eq "port"} {
        return [[$block findBTerm [lindex $driver 1]] getNet]
    }
    set inst [$block findInst [lindex $driver 1]]
    if {$inst eq "NULL"} {
        return NULL
    }
    [$inst findITerm [lindex $driver 2]] getNet
}

# placement buffers these nets along one tree; its buffers go before the new tree is built
proc placement_buffers {db_net} {
    set found {}
    set nets [list $db_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer]} {
                    lappend found [sta::db_inst_to_sta $inst]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# nets of the tree below a driver, found through the buffers that it drives
proc tree_nets {db_net} {
    set nets [list $db_net]
    set found {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match tree_buf* [$inst getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc reset_net {db_net} {
    set resets 0
    foreach iterm [$db_net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            incr resets
        }
    }
    expr {2 * $resets > [llength [$db_net getITerms]]}
}

# Repair would take a reset tree apart again and buffer it along its Steiner tree, since
# it buffers each net on its own: the nets of a reset tree are kept from buffering and
# their drivers from sizing from here on.
proc rebuild_wide_nets {block drivers} {
    foreach driver $drivers {
        # timing-driven placement can remove a buffer that drove a wide net
        if {[driven_net $block $driver] eq "NULL"} {
            puts "fanout tree: [lindex $driver 1] is gone after placement"
            continue
        }
        set buffers [placement_buffers [driven_net $block $driver]]
        if {[llength $buffers]} {
            remove_buffers $buffers
        }
        set db_net [driven_net $block $driver]
        set loads [llength [$db_net getITerms]]
        set reset [reset_net $db_net]
        set levels [build_fanout_tree [sta::db_net_to_sta $db_net]]
        set kept ""
        if {$reset && $levels} {
            set nets [tree_nets $db_net]
            foreach net $nets {
                $net setDoNotTouch 1
            }
            set kept ", [llength $nets] nets kept from buffering"
        }
        puts "fanout tree: [$db_net getName], $loads pins after removing [llength $buffers] buffers, $levels levels$kept"
    }
}

# Nets that reach tree_macro_loads srams or more (crx_deep's write bus, which spans the
# core) get their trees before the global placement, since their loads stand already: a
# buffer beside each sram pin, whose slew limit wants a driver there, and a tree over those
# buffers, each at the centre of what it drives, moved out of the macros north or south.
# The trees of the bus are alike, so their buffers stand up to tree_node_spread um times
# three apart in each direction, which keeps the wires of one point from a single gcell.
# The tree's buffers stay where they stand through the global placement and are legalized
# with the rest (macro_tree_buffers), and the nets below the driver's are kept from
# buffering. Left to the
# timing-driven placement, such a net took chains of 30 buffers and inverters; with only
# the pin buffers held, the placement pulled the tree's upper buffers to the driver and
# left 2.4 ns of slew at the pin buffers.
# a point moved north or south out of any macro and its halo
proc clear_of_macros {block x y} {
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $margin}]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > $bottom && $y < $top} {
            set y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
        }
    }
    list $x $y
}

set macro_tree_buffers {}
proc hold_tree_buffer {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend ::macro_tree_buffers $inst
}

proc build_macro_trees {block} {
    if {![info exists ::tree_macro_loads]} {
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    set tree_count 0
    foreach db_net [$block getNets] {
        if {[$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set macro_pins {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_pins $iterm
            }
        }
        if {[llength $macro_pins] < $::tree_macro_loads} {
            continue
        }
        foreach iterm $macro_pins {
            lassign [pin_location [sta::db_to_sta_pin $iterm]] x y
            set leaf [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [sta::db_to_sta_pin $iterm] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name tree_buf_pin -net_name tree_net_pin]
            hold_tree_buffer [sta::sta_to_db_inst $leaf] $x $y
        }
        set levels [build_fanout_tree [sta::db_net_to_sta $db_net]]
        set nets [tree_nets $db_net]
        foreach net [lreverse $nets] {
            set buffer [[$net getFirstOutput] getInst]
            if {![string match tree_buf* [$buffer getName]] || [$buffer getPlacementStatus] eq "FIRM"} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                    incr loads
                }
            }
            set offset_x [expr {(($tree_count % 7) - 3) * $::tree_node_spread * $dbu}]
            set offset_y [expr {((($tree_count / 7) % 6) - 3) * $::tree_node_spread * $dbu}]
            hold_tree_buffer $buffer {*}[clear_of_macros $block [expr {round($sum_x / $loads + $offset_x)}] \
                [expr {round($sum_y / $loads + $offset_y)}]]
        }
        # a repeater halfway along each branch longer than tree_repeat_distance um, so that
        # no branch needs the buffering that its net is kept from
        set repeaters 0
        set queue $nets
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set driver [[$net getFirstOutput] getInst]
            if {[$driver getPlacementStatus] ne "FIRM"} {
                continue
            }
            set from [$driver getBBox]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set to [[$iterm getInst] getBBox]
                set distance [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]
                if {$distance <= $::tree_repeat_distance * $dbu} {
                    continue
                }
                set x [expr {([$to xMin] + [$from xMin]) / 2}]
                set y [expr {([$to yMin] + [$from yMin]) / 2}]
                set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [sta::db_to_sta_pin $iterm] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name tree_buf_repeat -net_name tree_net_repeat]
                set repeater [sta::sta_to_db_inst $repeater]
                hold_tree_buffer $repeater {*}[clear_of_macros $block $x $y]
                lappend queue [[$repeater findITerm X] getNet]
                incr repeaters
            }
        }
        set nets [lrange [tree_nets $db_net] 1 end]
        foreach net $nets {
            $net setDoNotTouch 1
        }
        puts "fanout tree: [$db_net getName], [llength $macro_pins] sram pins, $levels levels, $repeaters repeaters, [llength $nets] nets kept from buffering"
        incr tree_count
    }
}
