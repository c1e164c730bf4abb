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
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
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
