source scripts/clock_session.tcl

if {[lsort $corner] ne {ff ss} || $mode ne "func"} {
    puts "FAIL named risks need the ss and ff corners in func mode, not $corner in $mode mode"
    exit 1
}

# The 2:1 write path runs from the first-pass units to the store's write-path registers
# and the banks' write ports (each bank's two srams in crx_deep). The 4:1 soft-bit bus runs
# from the second pass's output registers into the Viterbi decoder on clk_bit.
set risks {
    {{write path 2:1} clk_acq clk_core {^g_channel\[\d+\]\.u_first_pass/}
        {^(u_store/u_write_path/|u_bank\d/(u_(lower|upper)/)?u_macro/(din0|addr0|wmask0|csb0|web0))}}
    {{soft bits 4:1} clk_core clk_bit {^u_second_pass/}
        {^u_bit_decoder/u_viterbi/}}
}

# worst end of a risk at one scene, with its clock arrivals; ends are found from the
# launching registers so that no other start hides them
proc worst_end {launch capture starts ends delay scene} {
    set registers {}
    foreach pin [clock_pins $launch] {
        set name [get_full_name [$pin instance]]
        if {[regexp $starts $name]} {
            dict set registers $name [$pin instance]
        }
    }
    if {![dict size $registers]} {
        return {}
    }
    set found [find_timing_paths -from [dict values $registers] -to [get_clocks $capture] \
        -path_delay $delay -scene $scene -group_path_count 1000000 -endpoint_path_count 1]
    set count 0
    set macro_ends 0
    set worst ""
    foreach end $found {
        if {[get_name [$end source_clk]] ne $launch} {
            continue
        }
        set end_pin [get_property $end endpoint]
        if {![regexp $ends [get_full_name $end_pin]]} {
            continue
        }
        incr count
        if {![$end_pin is_top_level_port] && [get_property [$end_pin instance] is_macro]} {
            incr macro_ends
        }
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {}
    }
    set start_pin [get_property $worst startpoint]
    set launch_pin ""
    foreach pin [get_pins -of_objects [$start_pin instance]] {
        if {[get_property $pin is_register_clock]} {
            set launch_pin $pin
        }
    }
    set launch_arrival [clock_arrival $launch_pin $delay $scene]
    set capture_arrival [sta::time_sta_ui [$worst target_clk_delay]]
    return [list $count $macro_ends [get_property $worst slack] $launch_arrival $capture_arrival \
        [sta::time_sta_ui [$worst check_crpr]] [get_full_name $start_pin] \
        [get_full_name [get_property $worst endpoint]] [$worst check_role]]
}

puts "named risks, setup at ss and hold at ff, $mode mode, $parasitics parasitics (ns)"
puts "arrivals: launch and capture clock at the worst path's registers, as the check takes them"
puts "ends: ends of the risk, and those of them at sram pins"
puts [format "%-14s %-6s %5s %5s %6s %8s %8s %8s %6s" risk check ends srams slack launch capture difference crpr]
set failures 0
set margins {}
foreach risk $risks {
    lassign $risk name launch capture starts ends
    foreach {check delay scene} {setup max ss hold min ff} {
        set worst [worst_end $launch $capture $starts $ends $delay $scene]
        if {![llength $worst]} {
            puts [format "%-14s %-6s FAIL no paths from %s to %s" $name $check $launch $capture]
            incr failures
            continue
        }
        lassign $worst count macro_ends slack launch_arrival capture_arrival crpr start end role
        set verdict ""
        if {$slack < 0} {
            set verdict "  FAIL"
            incr failures
        }
        puts [format "%-14s %-6s %5d %5d %6.3f %8.3f %8.3f %8.3f %6.3f%s" $name $check $count $macro_ends $slack \
            $launch_arrival $capture_arrival [expr {$capture_arrival - $launch_arrival}] $crpr $verdict]
        puts "                      $start -> $end ($role)"
        dict set margins $name $check $slack
    }
}

# Moving the clk_core side later adds its delay to a capture and takes it from a launch,
# so the setup slack limits one direction and the hold slack the other.
puts ""
puts "clk_core insertion margin: how far the clk_core side can move before a check fails (ns)"
puts [format "%-14s %-8s %-16s %-16s %6s" risk side later earlier margin]
foreach risk $risks {
    lassign $risk name launch capture
    if {![dict exists $margins $name setup] || ![dict exists $margins $name hold]} {
        puts [format "%-14s FAIL no margin without both checks" $name]
        continue
    }
    set setup [dict get $margins $name setup]
    set hold [dict get $margins $name hold]
    if {$capture eq "clk_core"} {
        set side capture
        set later [format "%.3f (hold)" $hold]
        set earlier [format "%.3f (setup)" $setup]
    } else {
        set side launch
        set later [format "%.3f (setup)" $setup]
        set earlier [format "%.3f (hold)" $hold]
    }
    puts [format "%-14s %-8s %-16s %-16s %6.3f" $name $side $later $earlier [expr {min($setup, $hold)}]]
}

if {$failures} {
    puts "FAIL named risks: $failures miss(es)"
    exit 1
}
puts "PASS named risks"
