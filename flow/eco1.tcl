source flow/corners.tcl

# Functional ECO 1 on the routed release 1.1 database. The netlist edits come from
# flow/eco_cones.py, which copies the changed registers' input cones from the synthesized
# reference; this script applies them, places the new cells beside their loads with every
# start cell held, and routes only the nets whose pins changed.
set edits $::env(ECO_EDITS)
set touched [dict create]
set created {}

proc eco_touch {net} {
    dict set ::touched [$net getName] 1
}

# The reset trees' nets and buffers are kept from repair: the edits lift that for the
# objects they change and put it back afterwards.
set held {}

proc eco_lift {kind object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held [list $kind [$object getName]]
    }
}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    eco_touch [odb::dbNet_create $::block $name]
}

proc eco_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: instance $name exists"
    }
    lappend ::created [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {inst pin net} {
    set term [[eco_find_inst $inst] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    set target [eco_find_net $net]
    eco_lift Net $target
    eco_lift Inst [$term getInst]
    $term connect $target
    eco_touch $target
}

proc eco_disconnect {inst pin} {
    set term [[eco_find_inst $inst] findITerm $pin]
    set net [$term getNet]
    if {$net ne "NULL"} {
        eco_touch $net
        eco_lift Net $net
    }
    eco_lift Inst [$term getInst]
    $term disconnect
}

proc eco_remove {inst} {
    set cell [eco_find_inst $inst]
    foreach term [$cell getITerms] {
        if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
            eco_touch [$term getNet]
        }
    }
    puts "eco: removed [$cell getName]"
    odb::dbInst_destroy $cell
    incr ::removed
}

# A gate or buffer whose output drives nothing goes, and so on back along its inputs;
# registers, macros and ports stay.
proc eco_sweep {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {__(s?e?df|dl|conb|diode)} $master] || [$driver isBlock]} {
            return
        }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term getNet] ne "NULL" && [$term isInputSignal]} {
                lappend inputs [[$term getNet] getName]
            }
        }
        puts "eco: removed [$driver getName]"
        odb::dbInst_destroy $driver
        incr ::removed
        foreach input $inputs {
            eco_sweep $input
        }
    }
    dict unset ::touched $name
    odb::dbNet_destroy $net
}

# start cells are held where they are; the fillers make room and come back at the end
set start_cells {}
set all_start_cells [dict create]
foreach inst [$block getInsts] {
    dict set all_start_cells [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_cells [$inst getName]
    }
}
remove_fillers
global_route -start_incremental

set removed 0
source $edits
foreach entry [lsort -unique $held] {
    lassign $entry kind name
    set object [$block find$kind $name]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}
puts "eco: [llength $created] cells added, $removed removed, [dict size $touched] nets touched"

# Each new cell starts at the middle of the placed pins that it connects on small nets,
# with the nearest pin of each large net, a few rounds over so that new cells that feed
# one another settle; then it is legalized in the nearest free sites.
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
    }
}

proc eco_pins {inst} {
    set small {}
    set large {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        set points {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                continue
            }
            lappend points [$cell getLocation]
        }
        if {[llength $points] > 8} {
            lappend large $points
        } else {
            lappend small {*}$points
        }
    }
    return [list $small $large]
}

proc eco_middle {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# a new register goes beside the buffer that drives its clock leaf, so that the leaf's
# wire and slew hardly change
proc eco_clock_driver {inst} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return ""
    }
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getPlacementStatus] ne "NONE"} {
            return [$other getInst]
        }
    }
    return ""
}

foreach round {1 2 3 4} {
    foreach inst $created {
        set driver [eco_clock_driver $inst]
        if {$driver ne ""} {
            lassign [$driver getLocation] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            continue
        }
        lassign [eco_pins $inst] small large
        if {![llength $small]} {
            foreach points $large {
                lappend small {*}$points
            }
            set large {}
        }
        if {![llength $small]} {
            continue
        }
        lassign [eco_middle $small] x y
        foreach points $large {
            set best ""
            foreach point $points {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $point
                }
            }
            lappend small $nearest
        }
        lassign [eco_middle $small] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $created {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}
detailed_placement

# The copied gates keep the reference's sizes, which drive the old buffer trees too
# weakly. Repair may buffer the nets that the edits changed and size the new cells; every
# other net and start cell is held, since they met the limits at sign-off and the
# placement's estimates would find faults there that the routed wires do not have.
set repair_held {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend repair_held $net
    }
}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend repair_held $inst
    }
}
estimate_parasitics -placement
repair_design -slew_margin 10
foreach object $repair_held {
    $object setDoNotTouch 0
}
detailed_placement
foreach inst [$block getInsts] {
    if {![dict exists $all_start_cells [$inst getName]] && [lsearch -exact $created $inst] < 0
        && ![[$inst getMaster] isFiller]} {
        lappend created $inst
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
                eco_touch [$term getNet]
            }
        }
    }
}
foreach inst $created {
    lassign [$inst getLocation] x y
    puts [format "eco: %-50s %-28s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# the nets whose pins changed lose their wires and are routed again
set rerouted 0
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
set congestion $stage_output/congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

estimate_parasitics -global_routing
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
