source scripts/view_session.tcl

# the clock of the clock port that a generated clock comes from, through its gate
proc port_clock {clock} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set source [lindex [get_property $clock sources] 0]
        if {[get_property $source is_port]} {
            return $clock
        }
        set master ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks]} {
                set master [lindex $clocks 0]
                break
            }
        }
        if {$master eq ""} {
            puts "FAIL no clock reaches the gate of [get_name $clock]"
            exit 1
        }
        set clock $master
    }
    puts "FAIL [get_name $clock] is generated more than eight deep"
    exit 1
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# each timed input by the clock port of its own clock
set inputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [llength [get_property $port clocks]]} {
        continue
    }
    set ends [find_timing_paths -from $port -path_delay max]
    if {[llength $ends]} {
        dict set inputs [get_full_name $port] [get_name [port_clock [[lindex $ends 0] startpoint_clock]]]
    }
}

set stream [open $::env(CHECK_OUTPUT).new w]
puts $stream "# port timing of $design, $::env(VIEW_MODE) mode at $corner: kind, port, edge, clock port, ns"

# A timing view gives setup and hold against the clock port's own edge, without clock
# uncertainty, which the top adds. Each input is therefore launched at that clock's edge
# with no delay, and its worst slack is turned into a setup or hold time.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
dict for {name clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $name]
}
dict for {name clock} $inputs {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[finite $setup]} {
            puts $stream [format "setup\t%s\t%s\t%s\t%.5f" $name $edge $clock [expr {$period - $setup}]]
        }
        if {[finite $hold]} {
            puts $stream [format "hold\t%s\t%s\t%s\t%.5f" $name $edge $clock [expr {-$hold}]]
        }
    }
}

# The views give clock-to-output and clock insertion without the derates, which the
# top's own derates then cover; setup and hold keep them. Output arrivals count from
# time 0, the rising edge of every clock here.
unset_timing_derate
foreach clock [all_clocks] {
    if {[sta::time_sta_ui [lindex [$clock waveform] 0]] != 0} {
        puts "FAIL [get_name $clock] does not rise at 0"
        exit 1
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    set name [get_full_name $port]
    set ends [find_timing_paths -to $port -path_delay max]
    if {![llength $ends]} {
        continue
    }
    set clock [get_name [port_clock [[lindex $ends 0] startpoint_clock]]]
    foreach edge {rise fall} {
        foreach side {max min} {
            set arrival [get_property $port arrival_${side}_$edge]
            if {[finite $arrival]} {
                puts $stream [format "delay_%s\t%s\t%s\t%s\t%.5f" $side $name $edge $clock $arrival]
            }
        }
    }
}

# insertion from each clock port to the clock pins of registers and srams
set sinks {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict set sinks [get_name [port_clock $clock]] [get_full_name $pin] $pin
    }
}
dict for {clock pins} $sinks {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set waveform [[get_clocks $clock] waveform]
    foreach edge {rise fall} offset [lmap time [lrange $waveform 0 1] { sta::time_sta_ui $time }] {
        set earliest 1e9
        set latest -1e9
        foreach pin [dict values $pins] {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {[finite $early] && [finite $late]} {
                set earliest [expr {min($earliest, $early - $offset)}]
                set latest [expr {max($latest, $late - $offset)}]
            }
        }
        if {$latest < $earliest} {
            puts "FAIL no $edge arrival at the sinks of $clock"
            exit 1
        }
        puts $stream [format "insertion_min\t%s\t%s\t%s\t%.5f" $port $edge $clock $earliest]
        puts $stream [format "insertion_max\t%s\t%s\t%s\t%.5f" $port $edge $clock $latest]
    }
}
close $stream
file rename -force $::env(CHECK_OUTPUT).new $::env(CHECK_OUTPUT)
puts "views: $::env(VIEW_MODE) port timing at $corner in $::env(CHECK_OUTPUT), [dict size $inputs] timed inputs"
