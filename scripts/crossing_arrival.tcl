set signoff_parasitics_only 1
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
puts [format "%-20s %-12s %6s %6s %7s  %-s" direction ends count pairs worst verdict]
set failures 0
foreach direction $directions {
    lassign $direction launch capture
    set launch_registers [domain_registers $launch]
    set capture_registers [domain_registers $capture]
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]

    # The enable of a clock gate is checked at the gate's own clock pin, ahead of its
    # branch, so those ends get a row of their own. Any other kind of end stops the check.
    set counts [dict create registers 0 "gate enables" 0]
    set pairs [dict create registers 0 "gate enables" 0]
    set worst [dict create registers -1 "gate enables" -1]
    set worst_pair [dict create registers "" "gate enables" ""]
    foreach end $ends {
        set capture_pin [get_property $end endpoint_clock_pin]
        set capture_inst [$capture_pin instance]
        if {[dict exists $capture_registers [get_full_name $capture_inst]]} {
            set kind registers
        } elseif {[string match sky130_fd_sc_hd__*clkp_* [get_property $capture_inst ref_name]]} {
            set kind "gate enables"
        } else {
            puts "FAIL $launch>$capture end at [get_full_name [get_property $end endpoint]] is neither a $capture register nor a clock gate"
            incr failures
            continue
        }
        dict incr counts $kind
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
            dict incr pairs $kind
            if {$difference > [dict get $worst $kind]} {
                dict set worst $kind $difference
                dict set worst_pair $kind "[get_full_name $launch_pin] -> [get_full_name $capture_pin]"
            }
        }
    }
    foreach kind {registers "gate enables"} {
        set row [format "%-20s %-12s %6d %6d" "$launch>$capture" $kind [dict get $counts $kind] [dict get $pairs $kind]]
        if {![dict get $pairs $kind]} {
            if {$kind eq "registers" || [dict get $counts $kind]} {
                puts "$row [format %7s -]  FAIL no launching register found"
                incr failures
            } else {
                puts "$row [format %7s -]  none"
            }
            continue
        }
        set verdict pass
        if {[dict get $worst $kind] > $limit} {
            set verdict FAIL
            incr failures
        }
        puts "$row [format %7.3f [dict get $worst $kind]]  $verdict"
        puts "                     [dict get $worst_pair $kind]"
    }
}
puts [format "limit %.2f on every end: launch against capture clock arrival, late with late and early with early" $limit]

if {$failures} {
    puts "FAIL crossing arrival at $corner: $failures miss(es)"
    exit 1
}
puts "PASS crossing arrival at $corner"
