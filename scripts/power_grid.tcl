source scripts/power_session.tcl

set output $::env(POWER_OUTPUT)
set voltage 1.8
set limit_pct $::env(POWER_MAX_DROP_PCT)

# The technology LEF gives no resistance for the cut layers; these are the kit's
# resistances per contact.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# The sram views give one energy for every clock edge, selected or not, so each sram is
# taken at a fixed power in place of its Liberty figure.
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(POWER_SRAM_W)
        incr sram_count
    }
}
set_pdnsim_net_voltage -net vccd1 -voltage $voltage
set_pdnsim_net_voltage -net vssd1 -voltage 0.0

# met5 pin shapes of a supply net
proc strap_boxes {net} {
    set boxes {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "met5"} {
                    lappend boxes $box
                }
            }
        }
    }
    return $boxes
}

# sources at both ends of each met5 strap, as a ring around the block would feed it
proc write_edge_sources {net file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stream [open $file w]
    set count 0
    foreach box [strap_boxes $net] {
        set width [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach x [list [expr {double([$box xMin]) / $dbu + $width / 2}] \
                       [expr {double([$box xMax]) / $dbu - $width / 2}]] {
            puts $stream [format "%.3f, %.3f, %.3f, %.2f" $x $y $width \
                [expr {[$net getSigType] eq "POWER" ? $::voltage : 0.0}]]
            incr count
        }
    }
    close $stream
    return $count
}

# worst drop over the cell and sram pins of a solution, and where it is
proc worst_drop {file supply} {
    set stream [open $file]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        puts "FAIL $file starts with an unknown header: $header"
        exit 1
    }
    set worst -1.0
    set worst_cell -1.0
    set place ""
    set rows 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            puts "FAIL unparsed line in $file: $line"
            exit 1
        }
        lassign $fields instance terminal layer x y volts
        set drop [expr {abs($supply - $volts)}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set place [format "%s (%.1f, %.1f)" [string map {\\ ""} $instance] $x $y]
        }
        if {![string match *u_macro* $instance] && $drop > $worst_cell} {
            set worst_cell $drop
        }
    }
    close $stream
    if {$rows == 0} {
        puts "FAIL $file holds no pins"
        exit 1
    }
    return [list $worst $worst_cell $place $rows]
}

set failed 0
set results {}
foreach feed {pins ends} {
    foreach name {vccd1 vssd1} {
        set net [$block findNet $name]
        set supply [expr {[$net getSigType] eq "POWER" ? $voltage : 0.0}]
        set voltages $output/$name.$feed.voltage.csv
        file delete $voltages
        if {$feed eq "pins"} {
            set sources "[llength [strap_boxes $net]] pin shapes"
            analyze_power_grid -net $name -voltage_file $voltages
        } else {
            set sources_file $output/$name.ends.vsrc
            set sources "[write_edge_sources $net $sources_file] strap ends"
            analyze_power_grid -net $name -vsrc $sources_file -voltage_file $voltages
        }
        if {![file exists $voltages]} {
            puts "FAIL no solution for $name fed at the $feed"
            exit 1
        }
        lassign [worst_drop $voltages $supply] worst worst_cell place rows
        set pct [expr {100.0 * $worst / $voltage}]
        lappend results [list $feed $name $sources $rows $worst $pct $worst_cell $place]
        if {$feed eq "pins" && $pct > $limit_pct} {
            set failed 1
        }
    }
}

puts "static drop at tt_025C_1v80, $voltage V, $sram_count srams at [expr {1e3 * $::env(POWER_SRAM_W)}] mW each"
puts "supplies ideal on every met5 pin shape of the net (pins), or at the east and west end of each met5 strap (ends)"
puts [format "%-5s %-6s %-16s %9s %9s %7s %9s  %s" feed rail sources terminals "worst mV" "%" "cells mV" "worst at"]
foreach row $results {
    lassign $row feed name sources rows worst pct worst_cell place
    puts [format "%-5s %-6s %-16s %9d %9.3f %7.3f %9.3f  %s" $feed $name $sources $rows \
        [expr {1e3 * $worst}] $pct [expr {1e3 * $worst_cell}] $place]
}
if {$failed} {
    puts "FAIL drop over $limit_pct% with the supplies at the pins"
    exit 1
}
