source scripts/clock_session.tcl

# setup at ss, hold at ff
set checks [dict create ss {max setup} ff {min hold}]
if {[llength $corner] != 1} {
    puts "FAIL worst paths take one corner, not $corner"
    exit 1
}
lassign [dict get $checks $corner] delay check
set failures 0

proc short_cell {inst} {
    string map {sky130_fd_sc_hd__ ""} [get_property $inst ref_name]
}

# The path objects give no launch edge, so it is taken as the last rising edge of the
# launch clock before the start, which holds while clock-to-output plus latency stay
# under one period.
proc launch_edge {clock start_time} {
    set period [sta::time_sta_ui [$clock period]]
    set first [sta::time_sta_ui [lindex [$clock waveform] 0]]
    expr {$first + floor(($start_time - $first) / $period + 1e-9) * $period}
}

# clock pin of the register behind a startpoint, or nothing for a port
proc register_clock_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    foreach other [get_pins -of_objects [$pin instance]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

# one path: its ends, clocks and stages with incremental delays
proc report_path {rank end} {
    global delay
    set points [$end points]
    set start [get_property $end startpoint]
    set start_time [sta::time_sta_ui [[lindex $points 0] arrival]]
    set launch [$end source_clk]
    set edge [launch_edge $launch $start_time]
    set capture_edge [sta::time_sta_ui [$end target_clk_time]]
    set capture_latency [format %.3f [sta::time_sta_ui [$end target_clk_delay]]]
    set clock_pin [register_clock_pin $start]
    set launch_latency -
    set previous $start_time

    # A max delay set with -ignore_clock_latency shows no capture latency, and its data
    # then starts at the bare launch edge.
    if {[$end is_path_delay] && $capture_latency == 0} {
        set launch_latency ignored
        set capture_latency ignored
        if {$clock_pin ne ""} {
            set previous $edge
        }
    } elseif {$clock_pin ne ""} {
        set launch_latency [format %.3f [clock_arrival $clock_pin $delay]]
        set previous [expr {$edge + $launch_latency}]
    }
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $previous}]

    puts [format "%4d  %-9s %8.3f  %-19s %s" $rank [$end check_role] [get_property $end slack] \
        "[get_name $launch]>[get_name [$end target_clk]]" [$end path_group_name]]
    puts [format "      from %s" [get_full_name $start]]
    puts [format "      to   %s" [get_full_name [get_property $end endpoint]]]
    puts [format "      launch edge %.3f + clock %s, capture edge %.3f + clock %s, crpr %.3f, data %.3f" \
        $edge $launch_latency $capture_edge $capture_latency [sta::time_sta_ui [$end check_crpr]] $data]

    set stages {}
    foreach point $points {
        set pin [$point pin]
        if {[$pin is_top_level_port]} {
            set name [get_full_name $pin]
        } elseif {[get_property $pin direction] eq "output"} {
            set name [short_cell [$pin instance]]
        } else {
            continue
        }
        set arrival [sta::time_sta_ui [$point arrival]]
        lappend stages [format "%s %.3f" $name [expr {$arrival - $previous}]]
        set previous $arrival
    }
    for {set first 0} {$first < [llength $stages]} {incr first 6} {
        puts "      [join [lrange $stages $first [expr {$first + 5}]] {, }]"
    }
}

# five worst paths of the mode
puts "five worst $check paths at $corner, $mode mode, $parasitics parasitics (ns)"
puts [format "%4s  %-9s %8s  %-19s %s" rank check slack launch>capture "path group"]
set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
if {![llength $ranked]} {
    puts "FAIL no constrained path"
    exit 1
}
set rank 0
foreach item [lrange $ranked 0 4] {
    report_path [incr rank] [lindex $item 1]
}
set worst [lindex $ranked 0 0]

# worst slack of every clock pair; the hclk crossings are held by a 10 ns max delay, so
# their slack is the margin to that bound
set pairs {
    {clk_core clk_core} {clk_acq clk_core} {clk_core clk_acq} {clk_bit clk_core} {clk_core clk_bit}
    {clk_acq clk_acq} {clk_bit clk_bit} {hclk hclk} {hclk clk_core} {clk_core hclk}
}
set defined [lmap clock [all_clocks] {get_name $clock}]

puts ""
puts "worst $check slack by clock pair at $corner, $mode mode (ns)"
puts "all: every path; registers: registers and srams at both ends"
puts [format "%-18s %6s %9s %9s  %s" pair ends all registers "worst register path"]
foreach pair $pairs {
    lassign $pair launch capture
    set name "$launch>$capture"
    set missing {}
    foreach clock [lsort -unique $pair] {
        if {$clock ni $defined} {
            lappend missing $clock
        }
    }
    if {[llength $missing]} {
        # shift mode has clk_core and hclk only
        if {$mode eq "func"} {
            puts [format "%-18s FAIL %s not defined" $name [join $missing ,]]
            incr failures
        } else {
            puts [format "%-18s %6s %9s %9s  %s" $name - - - "no clock [join $missing ,] in $mode mode"]
        }
        continue
    }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        if {$launch eq $capture} {
            puts [format "%-18s FAIL no paths within %s" $name $launch]
            incr failures
        } else {
            puts [format "%-18s %6d %9s %9s" $name 0 "no paths" "no paths"]
        }
        continue
    }
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    set all [lindex $ranked 0 0]
    set registers "no paths"
    set path ""
    foreach item $ranked {
        set end [lindex $item 1]
        if {![[get_property $end startpoint] is_top_level_port] && ![[get_property $end endpoint] is_top_level_port]} {
            set registers [format %.3f [lindex $item 0]]
            set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
            if {[$end is_path_delay]} {
                set path [format "max delay, data %.3f: %s" \
                    [sta::time_sta_ui [$end data_arrival_time]] $path]
            }
            break
        }
    }
    set verdict ""
    if {$all < 0} {
        set verdict "  FAIL"
        incr failures
    }
    puts [format "%-18s %6d %9.3f %9s  %s%s" $name [llength $ends] $all $registers $path $verdict]
}

if {$worst < 0 || $failures} {
    puts [format "FAIL worst %s paths at %s in %s mode: worst slack %.3f, %d clock pair(s) missed" \
        $check $corner $mode $worst $failures]
    exit 1
}
puts [format "PASS worst %s paths at %s in %s mode: worst slack %.3f" $check $corner $mode $worst]
