source flow/corners.tcl

# Metal-only ECO 2 on the routed release 2.0 database: each counter's event is registered
# in a spare flop that the counters' own reset clears. No cell is added, removed, moved or
# resized; spare cells are taken off their tie and wired in, and only the nets whose pins
# change are routed again.

# events in the register file's counter order
set events {
    u_store/u_write_path/ev_hit
    u_store/u_write_path/ev_refused
    u_store/u_context_manager/ev_closed
    u_store/u_output/ev_record
    u_store/u_output/ev_crc_fail
}

# A tapped net with the event inverted needs a spare inverter on each side of the flop,
# which this many microns of wire are taken to cost.
set inverted_cost 200.0

set touched [dict create]

proc eco_touch {net} {
    dict set ::touched [$net getName] 1
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_nearest {point terms} {
    set best ""
    foreach term $terms {
        set distance [eco_distance $point [eco_centre [$term getInst]]]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $term $distance]
        }
    }
    return $best
}

proc eco_is_buffer {master} {
    return [regexp {__(clk)?(inv|buf)_[0-9]+$} $master]
}

# functional loads: scan data inputs stay on the event flops' chains
proc eco_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SCD"} {
            lappend loads $term
        }
    }
    return $loads
}

proc eco_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "eco: [$inst getName] has no output"
}

# Reset-tree nets and spare gates are held from repair; the hold is lifted for the edit
# and put back.
proc eco_move {term net} {
    set held {}
    foreach object [list [$term getNet] $net [$term getInst]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {[$term getNet] ne "NULL"} {
        eco_touch [$term getNet]
    }
    $term disconnect
    $term connect $net
    eco_touch $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    eco_touch $net
    return $net
}

# counters' flops, with their reset pins
set reset_sinks {}
set counter_clock ""
set counter_flops 0
foreach inst [$block getInsts] {
    if {[string first "u_registers\\/counter\\\[" [$inst getName]] < 0} {
        continue
    }
    incr counter_flops
    lappend reset_sinks [$inst findITerm RESET_B]
    set counter_clock [[$inst findITerm CLK] getNet]
}
if {$counter_flops != 32 * [llength $events]} {
    error "eco: $counter_flops counter flops, expected [expr {32 * [llength $events]}]"
}

# The clk_core tree: up from a counter's clock leaf through the tree's buffers to the core
# clock gate, then down again to every net that clocks a register. A spare flop takes the
# register clock pin nearest to it on one of these leaves.
proc eco_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

set root $counter_clock
while {1} {
    set driver [eco_driver $root]
    if {$driver eq "" || ![eco_is_buffer [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set root [[[$driver getInst] findITerm A] getNet]
}
set clock_sinks {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[eco_is_buffer $master]} {
            lappend pending [[eco_output $inst] getNet]
        } elseif {[[$term getMTerm] getName] eq "CLK" && [regexp {__s?e?df} $master]} {
            lappend clock_sinks $term
        }
    }
}
puts "eco: clk_core tree from [$root getName], [llength $clock_sinks] register clock pins"

# Each event's net runs through a chain of buffers and inverters to the counter's gates.
# A net of that chain before its first branch carries every load, so a flop cut in there
# registers the whole event; the candidates are such nets with their sense.
set plans {}
foreach event $events {
    set net [$block findNet $event]
    if {$net eq "NULL"} {
        error "eco: no net $event"
    }
    set cuts {}
    set inverted 0
    while {1} {
        set loads [eco_loads $net]
        lappend cuts [list $net $inverted]
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        set master [[[$load getInst] getMaster] getName]
        if {![eco_is_buffer $master]} {
            break
        }
        if {[string match *inv* $master]} {
            set inverted [expr {1 - $inverted}]
        }
        set net [[eco_output [$load getInst]] getNet]
    }
    lappend plans [list $event $cuts]
}

# unused spare groups: a flop and two inverters on the group's tie
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> group]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set kind ""
    if {[string match *__dfrtp_1 $master]} {
        set kind flop
    } elseif {[string match *__inv_2 $master]} {
        set kind inverter
    } else {
        continue
    }
    set tied 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ([$term getNet] eq "NULL" || [[$term getNet] getName] ne "spare_${group}_low")} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend groups $group [list $kind $inst]
    }
}

# Every pairing of an event, a net of its chain and a spare group is weighed by the wire it
# adds: from the tapped net to the flop, from the flop to the net's loads and to the nearest
# clock leaf, and twice the wire to the nearest pin of the counters' reset, since that wire
# slows a reset leaf of sixteen counter flops.
set options {}
foreach plan $plans {
    lassign $plan event cuts
    foreach cut $cuts {
        lassign $cut net inverted
        set pins [lmap term [$net getITerms] {eco_centre [$term getInst]}]
        set loads [lmap term [eco_loads $net] {eco_centre [$term getInst]}]
        dict for {group cells} $groups {
            set flop ""
            set inverters {}
            foreach cell $cells {
                lassign $cell kind inst
                if {$kind eq "flop"} {
                    set flop $inst
                } else {
                    lappend inverters $inst
                }
            }
            if {$flop eq "" || ($inverted && [llength $inverters] < 2)} {
                continue
            }
            set place [eco_centre $flop]
            set tap [lindex [lsort -real [lmap pin $pins {eco_distance $place $pin}]] 0]
            set fanout [lindex [lsort -real [lmap pin $loads {eco_distance $place $pin}]] end]
            set reset [lindex [eco_nearest $place $reset_sinks] 1]
            set clock [lindex [eco_nearest $place $clock_sinks] 1]
            set cost [expr {$tap + $fanout + 2 * $reset + $clock + ($inverted ? $inverted_cost : 0)}]
            lappend options [list $cost $event $net $inverted $group $flop $inverters]
        }
    }
}

# the pairing of least total wire with one group an event, searched over each event's
# eight cheapest options
set short {}
foreach event $events {
    lappend short [lrange [lsort -real -index 0 [lsearch -all -inline -index 1 $options $event]] 0 7]
}

proc eco_search {lists used total picked} {
    if {![llength $lists]} {
        if {$::best_total eq "" || $total < $::best_total} {
            set ::best_total $total
            set ::chosen $picked
        }
        return
    }
    foreach option [lindex $lists 0] {
        set group [lindex $option 4]
        set cost [expr {$total + [lindex $option 0]}]
        if {$group in $used || ($::best_total ne "" && $cost >= $::best_total)} {
            continue
        }
        eco_search [lrange $lists 1 end] [concat $used $group] $cost [concat $picked [list $option]]
    }
}

set best_total ""
set chosen {}
eco_search $short {} 0.0 {}
if {[llength $chosen] != [llength $events]} {
    error "eco: spare flops for [llength $chosen] of [llength $events] events"
}

# the edits, on an incremental global route
global_route -start_incremental

set cells_used 0
foreach event $events {
    set option [lsearch -inline -index 1 $chosen $event]
    lassign $option cost event net inverted group flop inverters
    set index [lsearch $events $event]
    set low [$block findNet spare_${group}_low]
    set place [eco_centre $flop]
    set loads [eco_loads $net]

    # the flop's clock on the nearest clk_core leaf, its reset on the nearest leaf of the
    # counters' reset
    lassign [eco_nearest $place $clock_sinks] clock_pin clock_distance
    lassign [eco_nearest $place $reset_sinks] reset_pin reset_distance
    eco_move [$flop findITerm CLK] [$clock_pin getNet]
    eco_move [$flop findITerm RESET_B] [$reset_pin getNet]

    set counted [eco_new_net eco2_counted_event_$index]
    eco_move [eco_output $flop] $counted
    incr cells_used
    if {$inverted} {
        lassign [lrange $inverters 0 1] first second
        set event_true [eco_new_net eco2_event_$index]
        eco_move [$first findITerm A] $net
        eco_move [$first findITerm Y] $event_true
        eco_move [$flop findITerm D] $event_true
        set counted_n [eco_new_net eco2_counted_event_n_$index]
        eco_move [$second findITerm A] $counted
        eco_move [$second findITerm Y] $counted_n
        set target $counted_n
        incr cells_used 2
        set used "[$flop getName] [$first getName] [$second getName]"
    } else {
        eco_move [$flop findITerm D] $net
        set target $counted
        set used [$flop getName]
    }
    foreach load $loads {
        eco_move $load $target
    }
    eco_touch $low
    puts [format "eco: counter %d %-36s tap %-28s %s sense, %s at %.1f %.1f, clock %s at %.0f um, reset %s at %.0f um, %d loads moved, weight %.0f um" \
        $index $event [$net getName] [expr {$inverted ? "inverted" : "true"}] $used {*}$place \
        [[$clock_pin getNet] getName] $clock_distance [[$reset_pin getNet] getName] $reset_distance \
        [llength $loads] $cost]
}

# the nets whose pins changed lose their wires and are routed again
set rerouted {}
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "eco: $cells_used spare cells wired in, [llength $rerouted] nets to route again: [lsort $rerouted]"
set congestion $stage_output/congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

set stream [open $stage_output/rerouted.txt w]
puts $stream [join [lsort $rerouted] "\n"]
close $stream

estimate_parasitics -global_routing
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
