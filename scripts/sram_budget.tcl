source scripts/clock_session.tcl

if {[llength $corner] != 1 || $mode ne "func"} {
    puts "FAIL the sram budget takes one corner in func mode, not $corner in $mode mode"
    exit 1
}
if {![info exists ::env(CRX_GRADE)]} {
    puts "FAIL CRX_GRADE is not set"
    exit 1
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "FAIL cannot read $what"
        exit 1
    }
    return $value
}

# the view's own arc on one edge, without derates
proc view_arc {from to role from_edge to_edge delay} {
    if {[catch {get_timing_edges -from $from -to $to} edges]} {
        set edges {}
    }
    foreach edge $edges {
        foreach arc [$edge timing_arcs] {
            if {[$arc role] eq $role && [$arc from_edge] eq $from_edge && [$arc to_edge] eq $to_edge} {
                set value [$edge arc_delay $arc [sta::cmd_scene] $delay]
                return [sta::time_sta_ui [number $value "the $role arc from [get_full_name $from] to [get_full_name $to]"]]
            }
        }
    }
    puts "FAIL no $role arc $from_edge$to_edge from [get_full_name $from] to [get_full_name $to]"
    exit 1
}

# srams by view, and the pin classes that each view times
set macros {}
foreach sram [get_cells -hier -filter "ref_name =~ sky130_sram_*"] {
    dict lappend macros [get_property $sram ref_name] $sram
}
if {![dict size $macros]} {
    puts "FAIL no sram in [file tail $::env(CHECK_INPUT)]"
    exit 1
}
set classes {}
set edge_names [dict create ^ rise v fall]
dict for {macro instances} $macros {
    set cell [get_lib_cells -of_objects [lindex $instances 0]]
    set clocks {}
    foreach arc_set [$cell timing_arc_sets] {
        set to [regsub {\[\d+\]$} [get_name [$arc_set to]] ""]
        set clock [get_name [$arc_set from]]
        switch -- [$arc_set role] {
            "Reg Clk to Q" { set checks {setup hold} }
            setup { set checks setup }
            hold { set checks hold }
            default { continue }
        }
        lappend clocks $clock
        foreach check $checks {
            foreach arc [$arc_set timing_arcs] {
                dict set classes $macro $to $check [list $clock [$arc from_edge]]
            }
        }
    }

    # every signal pin of the macro belongs to a class that the view times
    foreach pin [get_pins -of_objects [lindex $instances 0]] {
        set class [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
        if {$class ni $clocks && ![dict exists $classes $macro $class]} {
            dict set classes $macro $class {}
        }
    }
}

# pins of a class on every instance of a view
proc class_pins {instances class} {
    set pins {}
    foreach instance $instances {
        foreach pin [get_pins -of_objects $instance] {
            if {[regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""] eq $class} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# timed when one pin of the class drives a load or is driven by logic, tied when a tie
# cell drives every input pin, open otherwise
proc class_state {pins} {
    set tied 1
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "output"} {
            set tied 0
            if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    || [llength [get_ports -quiet -of_objects $net]])} {
                return timed
            }
            continue
        }
        set drivers {}
        if {[llength $net]} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        if {![llength $drivers]} {
            set tied 0
        }
        foreach driver $drivers {
            if {![string match *conb* [get_property [$driver instance] ref_name]]} {
                return timed
            }
        }
    }
    return [expr {$tied ? "tied" : "open"}]
}

# worst path of an item and its arc as timed: the view's margin for a check, clock pin
# to dout for a read
proc worst_item {instances class check clock from_edge} {
    set pins [class_pins $instances $class]
    set delay [dict get {setup max hold min} $check]
    set output [expr {[get_property [lindex $pins 0] direction] eq "output"}]
    if {$output} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {}
    }
    set slack [number [get_property $worst slack] "the slack of $class $check"]
    set start [get_property $worst startpoint]
    set end_pin [get_property $worst endpoint]
    if {$output} {
        set point [lindex [$worst points] 0]
        set pin $start
        if {[get_full_name [$point pin]] ne [get_full_name $pin]} {
            puts "FAIL the $check path through $class starts at [get_full_name [$point pin]], not at the sram"
            exit 1
        }
        set clock_pin [get_pins [get_full_name [$pin instance]]/$clock]
        set edge [dict get $::edge_names $from_edge]
        set clock_arrival [number [get_property $clock_pin arrival_${delay}_$edge] \
            "the $delay $edge arrival at [get_full_name $clock_pin]"]
        set timed [expr {[sta::time_sta_ui [$point arrival]] - $clock_arrival}]
        set view [view_arc $clock_pin $pin "Reg Clk to Q" $from_edge [$point edge] $delay]
        set tolerated [expr {$check eq "setup" ? $timed + $slack : $timed - $slack}]
    } else {
        set pin $end_pin
        set clock_pin [get_pins [get_full_name [$pin instance]]/$clock]
        set timed [number [sta::time_sta_ui [$worst margin]] "the $check margin at [get_full_name $pin]"]
        set view [view_arc $clock_pin $pin $check $from_edge [$worst end_transition] $delay]
        set tolerated [expr {$timed + $slack}]
    }
    if {$timed < -5.0 || $timed > 5.0} {
        puts "FAIL $class $check arc of $timed ns at [get_full_name $pin] is not an sram arc"
        exit 1
    }
    return [list $view $timed $slack $tolerated [get_full_name $start] [get_full_name $end_pin]]
}

set period [sta::time_sta_ui [[get_clocks clk_core] period]]
puts [format "sram timing budget at %s, grade %s (clk_core %.1f ns), %s mode, %s parasitics (ns)" \
    $corner $::env(CRX_GRADE) $period $mode $parasitics]
puts "read: clock pin to dout from the edge the view names; setup and hold at the inputs"
puts "view: the typical view's arc on the worst path, timed: the same arc as timed"
puts "tolerated: the arc that the worst path still meets, arc + slack (read at hold: arc - slack),"
puts "and for a read also as a multiple of the view's; tied and open classes have no path"
puts [format "%-22s %-12s %-5s %8s %8s %8s %10s %6s  %s" macro item check view timed slack tolerated "x view" "worst path"]
set failures 0
dict for {macro instances} $macros {
    set short [string map {sky130_sram_ ""} $macro]
    set items [dict get $classes $macro]
    set reads {}
    set inputs {}
    foreach class [lsort [dict keys $items]] {
        if {[get_property [lindex [class_pins $instances $class] 0] direction] eq "output"} {
            lappend reads $class
        } else {
            lappend inputs $class
        }
    }
    foreach class [concat $reads $inputs] {
        set pins [class_pins $instances $class]
        set state [class_state $pins]
        set name [expr {$class in $reads ? "read $class" : $class}]
        foreach check {setup hold} {
            if {![dict exists $items $class $check]} {
                puts [format "%-22s %-12s %-5s FAIL no arc in the view" $short $name $check]
                incr failures
                continue
            }
            lassign [dict get $items $class $check] clock from_edge
            if {$state ne "timed"} {
                puts [format "%-22s %-12s %-5s %8s %8s %8s %10s %6s  %s in all %s" $short $name $check - - - - - \
                    $state [llength $instances]]
                continue
            }
            set found [worst_item $instances $class $check $clock $from_edge]
            if {![llength $found]} {
                puts [format "%-22s %-12s %-5s FAIL no timed path" $short $name $check]
                incr failures
                continue
            }
            lassign $found view timed slack tolerated start end
            set ratio -
            if {$class in $reads && $check eq "setup" && $view > 0} {
                set ratio [format %.2f [expr {$tolerated / $view}]]
            }
            set verdict ""
            if {$slack < 0} {
                set verdict " FAIL"
                incr failures
            }
            puts [format "%-22s %-12s %-5s %8.3f %8.3f %8.3f %10.3f %6s  %s -> %s%s" $short $name $check \
                $view $timed $slack $tolerated $ratio $start $end $verdict]
        }
    }
    set edges [lsort -unique [lmap class $reads {
        if {![dict exists $items $class setup]} continue
        dict get {^ rising v falling} [lindex [dict get $items $class setup] 1]
    }]]
    puts [format "%-22s %d instance(s), dout from the %s clock edge" $short [llength $instances] [join $edges " and "]]
}

if {$failures} {
    puts "FAIL sram budget at $corner, grade $::env(CRX_GRADE): $failures item(s) missed"
    exit 1
}
puts "PASS sram budget at $corner, grade $::env(CRX_GRADE)"
