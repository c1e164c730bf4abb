# Resets and enables that reach thousands of registers over the whole band: slew repair
# alone buffers them along one Steiner tree, and its chains reached forty buffers. Each
# such net first gets a tree of buffers over loads split by location, at most
# tree_fanout a buffer, so that repair only sizes it.
set tree_fanout 20
set tree_min_loads 100
set tree_buffer sky130_fd_sc_hd__buf_4

proc pin_location {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_by_location {entries size} {
    if {[llength $entries] <= $size} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 $half-1] $size] \
        [split_by_location [lrange $sorted $half end] $size]
}

proc build_fanout_tree {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set level 0
    while 1 {
        set entries {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lappend entries [list $pin {*}[pin_location $pin]]
        }
        if {[llength $entries] <= $::tree_fanout} {
            break
        }
        incr level
        foreach cluster [split_by_location $entries $::tree_fanout] {
            set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 2}]] / [llength $cluster]}]
            insert_buffer -buffer_cell $::tree_buffer -load_pins [lmap entry $cluster {lindex $entry 0}] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name tree_buf -net_name tree_net
        }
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
    [[$block findInst [lindex $driver 1]] findITerm [lindex $driver 2]] getNet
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

proc rebuild_wide_nets {block drivers} {
    foreach driver $drivers {
        set buffers [placement_buffers [driven_net $block $driver]]
        if {[llength $buffers]} {
            remove_buffers $buffers
        }
        set db_net [driven_net $block $driver]
        set loads [llength [$db_net getITerms]]
        set levels [build_fanout_tree [sta::db_net_to_sta $db_net]]
        puts "fanout tree: [$db_net getName], $loads pins after removing [llength $buffers] buffers, $levels levels"
    }
}
