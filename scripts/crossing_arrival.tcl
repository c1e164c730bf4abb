source scripts/clock_session.tcl

set limit 0.5
set directions {{clk_acq clk_core} {clk_core clk_acq} {clk_bit clk_core} {clk_core clk_bit}}

# register instance -> its clock pin, for the launching domain of each direction
proc domain_registers {clock} {
    set registers {}
    foreach pin [clock_pins $clock] {
        dict set registers [get_full_name [$pin instance]] $pin
    }
    return $registers
}

puts "crossing arrival difference at $corner, $parasitics parasitics (ns)"
puts [format "%-20s %6s %6s %6s %7s  %-s" direction ends gating pairs worst verdict]
set failures 0
foreach direction $directions {
    lassign $direction launch capture
    set launch_registers [domain_registers $launch]
    set capture_registers [domain_registers $capture]
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set pairs 0
    set worst -1
    set gating 0
    foreach end $ends {
        set capture_pin [get_property $end endpoint_clock_pin]

        # The enable of a clock gate is checked at the gate's own clock input, ahead of
        # its branch, so these ends are counted apart and not held to the limit.
        if {![dict exists $capture_registers [get_full_name [$capture_pin instance]]]} {
            incr gating
            continue
        }
        set capture_late [clock_arrival $capture_pin max]
        set capture_early [clock_arrival $capture_pin min]
        foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only] {
            if {[$start is_top_level_port]} {
                continue
            }
            set register [get_full_name [$start instance]]
            if {![dict exists $launch_registers $register]} {
                continue
            }
            set launch_pin [dict get $launch_registers $register]
            set late [expr {abs([clock_arrival $launch_pin max] - $capture_late)}]
            set early [expr {abs([clock_arrival $launch_pin min] - $capture_early)}]
            set difference [expr {max($late, $early)}]
            incr pairs
            if {$difference > $worst} {
                set worst $difference
                set worst_pair "[get_full_name $launch_pin] -> [get_full_name $capture_pin]"
            }
        }
    }
    if {!$pairs} {
        puts [format "%-20s %6d %6d %6d %7s  FAIL no path found" "$launch>$capture" [llength $ends] $gating 0 -]
        incr failures
        continue
    }
    set verdict pass
    if {$worst > $limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-20s %6d %6d %6d %7.3f  %s" "$launch>$capture" [llength $ends] $gating $pairs $worst $verdict]
    puts "                     $worst_pair"
}
puts [format "limit %.2f: launch against capture clock arrival, late with late and early with early" $limit]

if {$failures} {
    puts "FAIL crossing arrival at $corner: $failures direction(s)"
    exit 1
}
puts "PASS crossing arrival at $corner"
