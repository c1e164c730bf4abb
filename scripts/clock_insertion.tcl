set signoff_parasitics_only 1
source scripts/clock_session.tcl

set insertion_limit 3.5
set skew_limit 0.6
set domains {clk_core clk_acq clk_bit}

# every sram clock pin must sit on the clk_core tree
set core_pins {}
foreach pin [clock_pins clk_core] {
    dict set core_pins [get_full_name $pin] 1
}
set failures 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach term {clk0 clk1} {
            set name [string map {\\ ""} [$inst getName]]/$term
            if {![dict exists $core_pins $name]} {
                puts "FAIL $name is not reached by clk_core"
                incr failures
            }
        }
    }
}

puts "clock insertion and skew at $corner, $parasitics parasitics, late arrivals from the clk_core pin (ns)"
puts [format "%-9s %6s %6s %7s %7s %7s %7s %7s  %s" domain sinks srams earliest mean latest skew ocv_skew verdict]
foreach clock $domains {
    set latest -1e9
    set earliest 1e9
    set early_min 1e9
    set total 0.0
    set srams 0
    set pins [clock_pins $clock]
    foreach pin $pins {
        set late [clock_arrival $pin max]
        set early [clock_arrival $pin min]
        set total [expr {$total + $late}]
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin [get_full_name $pin]
        }
        set early_min [expr {min($early_min, $early)}]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            incr srams
        }
    }
    set skew [expr {$latest - $earliest}]
    set verdict pass
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-9s %6d %6d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $clock [llength $pins] $srams \
        $earliest [expr {$total / [llength $pins]}] $latest $skew [expr {$latest - $early_min}] $verdict]
    puts "          earliest $earliest_pin"
    puts "          latest   $latest_pin"
}
puts [format "limits: latest %.2f, skew %.2f (ocv_skew is late against early, for information)" \
    $insertion_limit $skew_limit]

if {$failures} {
    puts "FAIL clock insertion and skew at $corner: $failures miss(es)"
    exit 1
}
puts "PASS clock insertion and skew at $corner"
