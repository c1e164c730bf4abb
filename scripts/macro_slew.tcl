source scripts/clock_session.tcl

if {$corner ne "ss"} {
    puts "FAIL sram pin slew is read at ss, not $corner"
    exit 1
}
if {![info exists ::env(SRAM_PIN_SLEW)] || ![string is double -strict $::env(SRAM_PIN_SLEW)]} {
    puts "FAIL SRAM_PIN_SLEW is not set"
    exit 1
}
set limit $::env(SRAM_PIN_SLEW)
set groups {addr0 addr1 wmask0 din0 csb0 csb1 web0 clk0 clk1}
set held {addr0 addr1 wmask0 din0 csb0 csb1 web0}

# slew on the nets that case analysis holds, as sign-off sees them
unset_case_analysis [get_ports {scan_en scan_mode}]

set srams [lsort [lmap cell [get_cells -filter "ref_name =~ sky130_sram_*"] {get_full_name $cell}]]
if {![llength $srams]} {
    puts "FAIL no sram in [file tail $::env(CHECK_INPUT)]"
    exit 1
}

puts "worst slew at the sram input pins at $corner, $parasitics parasitics (ns)"
puts "tied: every pin of the group driven by a tie cell"
puts [format "%-44s %s  %s" instance [join [lmap group $groups {format %6s $group}] " "] verdict]
set failures 0
set misses {}
set counts {}
foreach sram $srams {
    set worst {}
    set tied {}
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
        set group [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
        if {$group ni $groups} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "FAIL no slew at [get_full_name $pin]"
            exit 1
        }
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set tie [expr {[llength $drivers] > 0}]
        foreach driver $drivers {
            if {![string match *conb* [get_property [$driver instance] ref_name]]} {
                set tie 0
            }
        }
        dict incr counts "$sram $group"
        if {![dict exists $tied $group]} {
            dict set tied $group 1
        }
        if {!$tie} {
            dict set tied $group 0
        }
        if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slew [get_property $pin lib_pin_name]]
        }
        if {$group in $held && !$tie && $slew > $limit} {
            dict lappend misses "$sram $group" $slew
        }
    }

    set cells {}
    set verdict pass
    foreach group $groups {
        if {![dict exists $worst $group]} {
            puts "FAIL $sram has no $group pin"
            exit 1
        }
        if {[dict get $tied $group]} {
            lappend cells [format %6s tied]
        } else {
            lappend cells [format %6.3f [lindex [dict get $worst $group] 0]]
            if {$group in $held && [lindex [dict get $worst $group] 0] > $limit} {
                set verdict FAIL
            }
        }
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-44s %s  %s" $sram [join $cells " "] $verdict]
}
puts [format "limit %.3f on %s (SRAM_PIN_SLEW), the other groups for information" $limit [join $held ", "]]

foreach {key slews} $misses {
    lassign $key sram group
    puts [format "FAIL %s %s: %d of %d pins over %.3f, worst %.3f" $sram $group [llength $slews] \
        [dict get $counts $key] \
        $limit [tcl::mathfunc::max {*}$slews]]
}
if {$failures} {
    puts "FAIL sram pin slew at $corner: $failures instance(s) over the limit"
    exit 1
}
puts "PASS sram pin slew at $corner"
