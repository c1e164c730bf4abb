# one corner a session, from the corner's sign-off parasitics
set corner $::env(SDF_CORNER)

# The timer leaves clear and preset arcs out of timing, so write_sdf would give every
# RESET_B and SET_B row a delay of 0. The reset-window runs need those delays, so the arcs
# are enabled before the first timing update. Slews at the outputs of flops with a clear
# or preset then take the worse of both arcs, which moves other rows by a few ps.
set sta_preset_clear_arcs_enabled 1

read_liberty $::env(SDF_CELLS)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_db $::env(SDF_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(SDF_SPEF)

# drivers without parasitics, by kind
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> missing]} {
    puts "FAIL no annotation report for $::env(SDF_SPEF)"
    exit 1
}
set block [ord::get_db_block]
set kinds {}
set cell_types {}
set functional {}
set listing [open $::env(SDF_DRIVERS) w]
puts $listing [join {driver kind cell net sinks} \t]
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
        continue
    }
    set iterm [$block findITerm $driver]
    if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [string map {sky130_fd_sc_hd__ ""} [$master getName]]
        set net [$iterm getNet]
    } else {
        set bterm [$block findBTerm $driver]
        if {$bterm eq "NULL"} {
            puts "FAIL driver $driver is neither a cell pin nor a port of the database"
            exit 1
        }
        set inst NULL
        set cell port
        set net [$bterm getNet]
    }

    # a sink is an input pin or an output port on the driver's net
    set sinks 0
    set net_name -
    if {$net ne "NULL"} {
        set net_name [$net getName]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr sinks
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne "INPUT"} {
                incr sinks
            }
        }
    }

    if {$sinks} {
        set kind functional
        lappend functional "$driver ($cell, net $net_name, $sinks sinks)"
    } elseif {$inst eq "NULL"} {
        set kind "unused input port"
    } elseif {[string match conb_* $cell]} {
        set kind "tie cell"
    } elseif {[string match spare_* [$inst getName]]} {
        set kind "spare cell"
    } elseif {[$master isBlock]} {
        set kind "unused sram output"
    } else {
        set kind "open cell output"
    }
    dict incr kinds $kind
    dict lappend cell_types $kind $cell
    puts $listing [join [list $driver $kind $cell $net_name $sinks] \t]
}
close $listing

puts "drivers without parasitics at $corner, from $::env(SDF_SPEF)"
puts [format "%-20s %7s  %s" kind drivers cells]
foreach kind [lsort [dict keys $kinds]] {
    set counts {}
    foreach cell [lsort [dict get $cell_types $kind]] {
        dict incr counts $cell
    }
    set cells [lmap {cell count} $counts { format "%s %d" $cell $count }]
    puts [format "%-20s %7d  %s" $kind [dict get $kinds $kind] [join $cells ", "]]
}
puts [format "%-20s %7d  list in %s" total $missing $::env(SDF_DRIVERS)]
if {[llength $functional]} {
    foreach driver $functional {
        puts "FAIL no parasitics for $driver"
    }
    puts "FAIL sdf at $corner: [llength $functional] net(s) with sinks would lose their wire delay"
    exit 1
}

# The file is written beside its target and renamed once checked, so that a failed check
# leaves no SDF for make to take as current.
set partial $::env(SDF_OUTPUT).partial
write_sdf -divider . $partial

# reset and set arcs: a row of 0 is allowed only where the pin is tied
set reset_rows 0
set zero_rows 0
set untied {}
set stream [open $partial]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*\(INSTANCE (.*)\)$} $line -> instance]} {
        continue
    }
    if {![regexp {^\s*\(IOPATH (RESET_B|SET_B) \S+ (.*)\)$} $line -> pin values]} {
        continue
    }
    incr reset_rows
    if {[regexp {[1-9]} $values]} {
        continue
    }
    incr zero_rows
    set name [string map {\\ ""} $instance]
    set inst [$block findInst $name]
    set tied 0
    if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[string match *__conb_* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
    }
    if {!$tied} {
        lappend untied "$name $pin"
    }
}
close $stream

puts [format "clear and preset rows: %d, %d with delay 0, %d of them on tied pins" \
    $reset_rows $zero_rows [expr {$zero_rows - [llength $untied]}]]
if {!$reset_rows || [llength $untied]} {
    foreach row [lrange $untied 0 19] {
        puts "FAIL clear or preset arc of $row holds 0"
    }
    puts "FAIL sdf at $corner: [llength $untied] clear or preset row(s) of 0 on driven pins, $reset_rows in all"
    file delete $partial
    exit 1
}

file rename -force $partial $::env(SDF_OUTPUT)
puts "PASS sdf at $corner from $::env(SDF_SPEF), $missing drivers without parasitics and none with sinks"
