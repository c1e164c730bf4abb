source scripts/clock_session.tcl

# setup at ss, hold at ff
set checks [dict create ss {max setup} ff {min hold}]
if {[llength $corner] != 1 || ![dict exists $checks $corner]} {
    puts "FAIL reset arcs take ss or ff, not $corner"
    exit 1
}
lassign [dict get $checks $corner] delay check

# Timing leaves the reset-to-output arcs of the flops out by default, so an asserting
# reset is timed only to the reset pins. With the arcs on, it goes on through each cleared
# flop to the registers and srams that sample it.
set ::sta_preset_clear_arcs_enabled 1
set ::sta_recovery_removal_checks_enabled 1
set reset_names {RESET_B SET_B}

# registers by name, with their clock and reset pins
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
}
set reset_pins_of {}
set register_of {}
foreach register [all_registers] {
    dict set register_of [get_full_name $register] $register
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in $reset_names} {
            dict lappend reset_pins_of [get_full_name $register] $pin
        }
    }
}
if {![dict size $reset_pins_of]} {
    puts "FAIL no asynchronous reset pin in [file tail $::env(CHECK_INPUT)]"
    exit 1
}

proc repeater {inst} {
    expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        return [list pin [lindex $drivers 0]]
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
        return [list port [lindex $ports 0]]
    }
    return ""
}

# driver of a pin behind any buffers and inverters
proc source_of {pin} {
    set driver [driver_of $pin]
    while {[lindex $driver 0] eq "pin" && [repeater [[lindex $driver 1] instance]]} {
        set driver [driver_of [lindex [get_pins -of_objects [[lindex $driver 1] instance] -filter "direction == input"] 0]]
    }
    return $driver
}

proc clock_names {pin} {
    lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# reset roots
# Each reset pin is traced back through buffers and inverters to the port or cell that
# drives its tree, as the reset tree report does.
set roots {}
set root_pins {}
set root_cleared {}
set reset_root {}
foreach register [dict keys $reset_pins_of] {
    foreach pin [dict get $reset_pins_of $register] {
        set driver [source_of $pin]
        if {$driver eq ""} {
            puts "FAIL no driver behind [get_full_name $pin]"
            exit 1
        }
        set name [get_full_name [lindex $driver 1]]
        dict set roots $name $driver
        dict lappend root_pins $name $pin
        dict set root_cleared $name $register 1
        dict set reset_root [get_full_name $pin] $name
    }
}

# Launches of a root: the ports and the registers in its fan-in. A register with a reset
# pin of its own asserts through that pin, and its clock edge only releases, so the walk
# goes on behind the reset pin. A register without one launches the assertion on a clock
# edge, which makes a synchronous path of it.
proc launches_of {driver} {
    lassign $driver kind driver
    if {$kind eq "port"} {
        return [list [list port $driver]]
    }
    launches_behind [get_pins -of_objects [$driver instance] -filter "direction == input"]
}

proc launches_behind {queue} {
    global clock_pin_of reset_pins_of
    set found {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        lassign [driver_of $pin] kind source
        if {$source eq "" || [dict exists $seen [get_full_name $source]]} {
            continue
        }
        dict set seen [get_full_name $source] 1
        if {$kind eq "port"} {
            lappend found [list port $source]
            continue
        }
        set inst [$source instance]
        set name [get_full_name $inst]
        if {[dict exists $reset_pins_of $name]} {
            lappend queue {*}[dict get $reset_pins_of $name]
        } elseif {[dict exists $clock_pin_of $name]} {
            lappend found [list clock [dict get $clock_pin_of $name]]
        } elseif {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
            lappend queue {*}[get_pins -of_objects $inst -filter "direction == input"]
        }
    }
    return $found
}

# Spare flops tie their reset pins to a constant, which never asserts.
set tied 0
foreach name [dict keys $roots] {
    lassign [dict get $roots $name] kind driver
    if {$kind eq "pin" && ![llength [get_pins -of_objects [$driver instance] -filter "direction == input"]]} {
        incr tied [llength [dict get $root_pins $name]]
        set roots [dict remove $roots $name]
    }
}
if {![dict size $roots]} {
    puts "FAIL every reset pin is tied to a constant"
    exit 1
}

# clock families; a generated clock belongs to the clocks at the input of its source
proc family {clock_name} {
    set clock [get_clocks $clock_name]
    if {![get_property $clock is_generated]} {
        return $clock_name
    }
    set source [lindex [get_property $clock sources] 0]
    foreach pin [get_pins -of_objects [$source instance] -filter "direction == input"] {
        foreach other [get_property $pin clocks] {
            if {![get_property $other is_generated]} {
                return [get_name $other]
            }
        }
    }
    return $clock_name
}

# The first flop of a two-flop synchronizer drives, through buffers at most, the data pin
# of a register on its own clock.
proc feeds_register {inst clock_name} {
    global clock_pin_of
    set queue [get_pins -of_objects $inst -filter "direction == output"]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_inst [$load instance]
            set name [get_full_name $load_inst]
            if {[dict exists $clock_pin_of $name] && [get_property $load lib_pin_name] eq "D"
                    && $clock_name in [clock_names [dict get $clock_pin_of $name]]} {
                return 1
            }
            if {[repeater $load_inst]} {
                lappend queue {*}[get_pins -of_objects $load_inst -filter "direction == output"]
            }
        }
    }
    return 0
}

# Kind of sampling end: an sram pin, a scan pin (not sampled in func mode), a register on
# the cleared flop's clock, on a clock of the same family, the first flop of a
# synchronizer on an asynchronous clock, or any other asynchronous end.
proc end_kind {end_pin end_clock cleared_clock} {
    global mode
    set inst [$end_pin instance]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        return sram
    }
    if {$mode eq "func" && [get_property $end_pin lib_pin_name] in {SCD SCE}} {
        return scan
    }
    if {$end_clock eq $cleared_clock} {
        return same
    }
    if {[family $end_clock] eq [family $cleared_clock]} {
        return related
    }
    if {[feeds_register $inst $end_clock]} {
        return synchronizer
    }
    return async
}

# Latest assertion at a reset pin from one launch, counted from the launch edge. RESET_B
# and SET_B are both active low, so a reset asserts on the falling edge. No check ends on
# that edge (recovery times the rising one), so it is read on the paths that go on through
# the clear or preset arc, constrained or not.
set assertion_arrivals {}
proc assertion_arrival {from reset_pin} {
    global assertion_arrivals
    set pin_name [get_full_name $reset_pin]
    set key [list [get_full_name $from] $pin_name]
    if {[dict exists $assertion_arrivals $key]} {
        return [dict get $assertion_arrivals $key]
    }
    set latest ""
    foreach path [find_timing_paths -from $from -fall_through $reset_pin -path_delay max -unconstrained] {
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] ne $pin_name} {
                continue
            }
            set arrival [get_property $point arrival]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                puts "FAIL unparsed assertion from [get_full_name $from] at $pin_name"
                exit 1
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    dict set assertion_arrivals $key $latest
    return $latest
}

# Capture edge of a setup path at its register's clock pin, counted from the launch edge:
# the data's required time with the setup time added back, so it keeps the clock latency,
# the uncertainty and the reconvergence credit. Path ends give no setup time, so it is read
# from the path's report, whose times have four significant digits.
proc capture_edge {from last end slack} {
    set end_pin [get_property $end endpoint]
    with_output_to_variable text [list report_checks -from $from -through $last -to $end_pin \
        -path_delay max -format json]
    if {[regexp -all {"margin":} $text] != 1 || ![regexp {"margin": ([-+.0-9e]+),} $text -> margin]
            || ![regexp {"slack": ([-+.0-9e]+)} $text -> reported]
            || abs($reported * 1e9 - $slack) > 1e-3 * max(1.0, abs($slack))} {
        puts "FAIL unparsed setup time at [get_full_name $end_pin]"
        exit 1
    }
    set points [get_property $end points]
    expr {[get_property [lindex $points end] arrival] + $slack + $margin * 1e9}
}

# Held early. A clocked launch may come from the last of a chain of flops without reset on
# one clock, each sampling the one before at its D pin, whose first flop samples a single
# reset port. The first flop cannot take the port's fall on an edge that reaches its clock
# pin more than its hold time before the fall, and each further flop adds one setup interval
# of the clock, so the launch edge follows the port's fall by at least their sum. The delay
# from the port to the first D pin is left out of it. A register that the same port clears
# by itself before that edge is cleared before the launched data can move, and stays
# cleared while the port is low.

# Required time of the one check that a query finds, with its check time (setup, or hold
# negated) and its reconvergence credit as added to the required time. These two come from
# the path's report, whose times have four significant digits.
proc check_times {what args} {
    set paths [find_timing_paths {*}$args]
    with_output_to_variable text [list report_checks {*}$args -format json]
    if {[llength $paths] != 1 || [regexp -all {"margin":} $text] != 1
            || ![regexp {"margin": ([-+.0-9e]+),} $text -> margin]
            || ![regexp {"crpr": ([-+.0-9e]+),} $text -> crpr]
            || ![regexp {"slack": ([-+.0-9e]+)} $text -> reported]} {
        puts "FAIL no single $what"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($reported * 1e9 - $slack) > 1e-3 * max(1.0, abs($slack))} {
        puts "FAIL unparsed $what"
        exit 1
    }
    list [get_property $path required] [expr {$margin * 1e9}] [expr {$crpr * 1e9}]
}

proc data_pin {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            return $pin
        }
    }
    return ""
}

# Ports that can switch a pin: the launches behind it, if all are ports, less those that
# case analysis holds. A register's clock edge among them leaves none.
proc switching_ports {launches args} {
    set ports {}
    foreach launch $launches {
        lassign $launch kind source
        if {$kind ne "port"} {
            return {}
        }
        if {[llength [find_timing_paths -from $source {*}$args -path_delay max -unconstrained]]} {
            lappend ports $source
        }
    }
    return $ports
}

# earliest launch edge after the port falls, by launch: port, flops in the chain, bound
set early_bounds {}
proc early_bound {clock_pin} {
    global early_bounds clock_pin_of reset_pins_of
    set key [get_full_name $clock_pin]
    if {[dict exists $early_bounds $key]} {
        return [dict get $early_bounds $key]
    }
    dict set early_bounds $key ""

    # chain back from the launching flop
    set clocks [clock_names $clock_pin]
    set chain [list [$clock_pin instance]]
    while {1} {
        set data [data_pin [lindex $chain 0]]
        if {$data eq ""} {
            return ""
        }
        lassign [source_of $data] kind driver
        if {$kind ne "pin"} {
            break
        }
        set previous [$driver instance]
        set name [get_full_name $previous]
        if {![dict exists $clock_pin_of $name] || [dict exists $reset_pins_of $name] || $previous in $chain
                || [clock_names [dict get $clock_pin_of $name]] ne $clocks} {
            break
        }
        set chain [linsert $chain 0 $previous]
    }
    set first [data_pin [lindex $chain 0]]
    set ports [switching_ports [launches_behind [list $first]] -to $first]
    if {[llength $ports] != 1} {
        return ""
    }
    set port [lindex $ports 0]

    # first flop: hold time and uncertainty of a falling D
    set first_clock [dict get $clock_pin_of [get_full_name [lindex $chain 0]]]
    lassign [check_times "hold check at [get_full_name $first]" -fall_to $first -path_delay min] \
        required margin crpr
    set bound [expr {[clock_arrival $first_clock max] - $required + $crpr}]

    # each further flop: its capture edge after the one before, less uncertainty
    foreach earlier [lrange $chain 0 end-1] later [lrange $chain 1 end] {
        set from [dict get $clock_pin_of [get_full_name $earlier]]
        set to [data_pin $later]
        lassign [check_times "setup check from [get_full_name $from] to [get_full_name $to]" \
            -from $from -to $to -path_delay max] required margin crpr
        set bound [expr {$bound + $required + $margin - [clock_arrival $from max]}]
    }
    dict set early_bounds $key [list $port [llength $chain] $bound]
    return [dict get $early_bounds $key]
}

# the one port that switches a root, or none
set root_ports {}
proc root_port {name pin} {
    global root_ports roots
    if {![dict exists $root_ports $name]} {
        set ports [switching_ports [launches_of [dict get $roots $name]] -through $pin]
        dict set root_ports $name [expr {[llength $ports] == 1 ? [lindex $ports 0] : ""}]
    }
    return [dict get $root_ports $name]
}

# latest fall at a reset pin after the port's own fall
set port_assertions {}
proc port_assertion {port reset_pin} {
    global port_assertions
    set pin_name [get_full_name $reset_pin]
    set key [list [get_full_name $port] $pin_name]
    if {[dict exists $port_assertions $key]} {
        return [dict get $port_assertions $key]
    }
    set latest ""
    foreach path [find_timing_paths -fall_from $port -fall_through $reset_pin -path_delay max -unconstrained] {
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        foreach point $points {
            if {[get_full_name [get_property $point pin]] ne $pin_name} {
                continue
            }
            set arrival [expr {[get_property $point arrival] - $start}]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                puts "FAIL unparsed assertion from [get_full_name $port] at $pin_name"
                exit 1
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    dict set port_assertions $key $latest
    return $latest
}

# Margin of an end held early, the best over the register's reset pins that the chain's
# port clears by itself, or none. A register whose clear asserts holds its value whatever
# its other pins do.
set early_notes {}
proc early_margin {clock_pin end_name end_inst} {
    global reset_pins_of reset_root roots early_notes
    set bound [early_bound $clock_pin]
    if {$bound eq "" || ![dict exists $reset_pins_of $end_inst]} {
        return ""
    }
    lassign $bound port stages limit
    set best ""
    foreach reset_pin [dict get $reset_pins_of $end_inst] {
        set root [dict get $reset_root [get_full_name $reset_pin]]
        if {![dict exists $roots $root]} {
            continue
        }
        set cleared_by [root_port $root $reset_pin]
        if {$cleared_by eq "" || [get_full_name $cleared_by] ne [get_full_name $port]} {
            continue
        }
        set arrival [port_assertion $port $reset_pin]
        if {$arrival ne "" && ($best eq "" || $limit - $arrival > $best)} {
            set best [expr {$limit - $arrival}]
            dict set early_notes $end_name [list [get_full_name $port] [get_full_name $reset_pin] $arrival $limit]
        }
    }
    return $best
}

# paths of every root and launch
# The endpoint of a path is attributed to the last reset pin on it, so a path that is
# cleared twice (through a reset synchronizer and then a tree) counts under the tree.
set groups {}
set results {}
set skipped_ends 0
set failures 0
set clocked_same 0
set root_launches {}
set root_timed {}
foreach name [lsort [dict keys $roots]] {
    set pins [dict get $root_pins $name]
    set cleared [lmap register [dict keys [dict get $root_cleared $name]] {dict get $register_of $register}]
    set outputs [get_pins -of_objects $cleared -filter "direction == output"]
    set launches [launches_of [dict get $roots $name]]
    dict set root_launches $name $launches
    set timed 0
    foreach launch $launches {
        lassign $launch assertion from
        set ends [find_timing_paths -from $from -through $pins -through $outputs \
            -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set end_pin [get_property $end endpoint]
            set port_end [$end_pin is_top_level_port]
            if {!$port_end && [get_property $end_pin lib_pin_name] in $reset_names} {
                # recovery and removal, reported below
                continue
            }
            set slack [get_property $end slack]
            set capture [get_property $end endpoint_clock]
            set last ""
            foreach point [get_property $end points] {
                set point_pin [get_property $point pin]
                if {[dict exists $reset_root [get_full_name $point_pin]]} {
                    set last $point_pin
                }
            }
            set end_name [get_full_name $end_pin]
            if {![string is double -strict $slack] || abs($slack) > 1e6 || $capture eq "" || $last eq ""} {
                puts "FAIL unparsed path from [get_full_name $from] to $end_name"
                exit 1
            }
            if {[dict get $reset_root [get_full_name $last]] ne $name} {
                incr skipped_ends
                continue
            }
            set cleared_inst [get_full_name [$last instance]]
            if {![dict exists $clock_pin_of $cleared_inst]} {
                puts "FAIL no clock pin on the cleared flop $cleared_inst"
                exit 1
            }
            set cleared_clocks [clock_names [dict get $clock_pin_of $cleared_inst]]
            if {[llength $cleared_clocks] != 1} {
                puts "FAIL cleared flop $cleared_inst has clocks {$cleared_clocks}"
                exit 1
            }
            set kind port
            if {!$port_end} {
                set kind [end_kind $end_pin [get_name $capture] $cleared_clocks]
            }

            # A register that the same assertion clears ahead of its capture edge holds its
            # clear over that edge, so the late data is never sampled. Each of its reset
            # pins must assert, at the latest arrival from the same launch, before the edge
            # reaches its clock pin. A hold miss is never held, because its capture edge is
            # the launch edge itself, which the assertion follows.
            set end_inst [get_full_name [$end_pin instance]]
            if {$delay eq "max" && $kind in {same related} && [dict exists $root_cleared $name $end_inst]} {
                set edge [capture_edge $from $last $end $slack]
                set held 1
                foreach reset_pin [dict get $reset_pins_of $end_inst] {
                    set arrival [assertion_arrival $from $reset_pin]
                    if {$arrival eq "" || $arrival >= $edge} {
                        set held 0
                    }
                }
                if {$held} {
                    set kind held
                }
            }
            if {$assertion eq "clock" && $kind in {same held}} {
                incr clocked_same
            }

            # A register that misses setup may be held early instead, and is then judged on
            # the margin of that bound. An end that meets setup keeps its kind. Only func mode
            # holds scan enable low, so that the chain's flops take their D pins.
            set figure $slack
            if {$mode eq "func" && $delay eq "max" && $assertion eq "clock" && $kind in {same related}
                    && $slack < 0} {
                set margin [early_margin $from $end_name $end_inst]
                if {$margin ne ""} {
                    set kind "held early"
                    set figure $margin
                }
            }
            incr timed
            set key [list $name [get_full_name $from] $assertion $kind]
            dict lappend groups $key [list $figure $end_name]
            lappend results [list $figure $name $assertion $kind $from $last $end_pin $slack]
        }
    }
    dict set root_timed $name $timed
}

# sources
# root: driver of the reset tree; clears: flops behind its reset pins, by clock
puts "reset-to-output paths at $corner in $mode mode, $parasitics parasitics, $check slack (ns)"
puts "preset and clear arcs on, recovery and removal checks on"
puts ""
puts [format "%-24s %6s  %-24s %-8s %6s  %s" root pins clears assertion ends launch]
foreach name [lsort [dict keys $roots]] {
    set clocks {}
    foreach register [dict keys [dict get $root_cleared $name]] {
        foreach clock [clock_names [dict get $clock_pin_of $register]] {
            dict incr clocks $clock
        }
    }
    set clears [join [lmap {clock count} $clocks {format %s:%d $clock $count}] " "]
    set first 1
    foreach launch [dict get $root_launches $name] {
        lassign $launch assertion from
        set count 0
        dict for {key members} $groups {
            if {[lrange $key 0 1] eq [list $name [get_full_name $from]]} {
                incr count [llength $members]
            }
        }
        if {$first} {
            puts [format "%-24s %6d  %-24s %-8s %6d  %s" $name [llength [dict get $root_pins $name]] \
                $clears $assertion $count [get_full_name $from]]
        } else {
            puts [format "%-24s %6s  %-24s %-8s %6d  %s" "" "" "" $assertion $count [get_full_name $from]]
        }
        set first 0
    }
    if {![dict get $root_timed $name]} {
        puts "FAIL no reset-to-output path from $name"
        incr failures
    }
}
if {$tied} {
    puts "$tied reset pins tied to a constant (spare flops) are left out"
}
if {$skipped_ends} {
    puts "$skipped_ends paths cleared again further on are counted under the later root"
}

# worst slack by root, launch and kind of end
# A port launch is timed from the port's input delay, but a reset may assert at any phase
# of its clock, so these paths are listed and never fail. Only an assertion launched on a
# clock edge fails on a miss at a register or sram of its own clock family.
puts ""
puts "kinds: same, related (same clock family), synchronizer (first flop on an asynchronous"
puts "clock), async (other asynchronous end), sram, scan (scan pins, not sampled in func mode), port,"
puts "held (cleared by the same assertion before its capture edge, so not sampled),"
puts "held early (misses setup, but cleared from the reset port that the launch's synchronizer"
puts "samples before the launch edge; worst is the margin to that edge)"
puts [format "%-24s %-8s %-12s %6s %9s  %s" root launch kind ends worst "worst end"]
foreach key [lsort [dict keys $groups]] {
    lassign $key name from assertion kind
    set ranked [lsort -real -index 0 [dict get $groups $key]]
    lassign [lindex $ranked 0] worst end_name
    set label [expr {$assertion eq "clock" ? "clock" : $from}]
    set verdict ""
    if {$assertion eq "clock" && $kind in {same related sram {held early}} && $worst < 0} {
        set verdict "  FAIL"
        incr failures
    }
    puts [format "%-24s %-8s %-12s %6d %9.3f  %s%s" $name $label $kind [llength $ranked] $worst $end_name $verdict]
}

# launches of the held early ends
set early_launches [lsort -unique [lmap key [dict keys $groups] {
    expr {[lindex $key 3] eq "held early" ? [lindex $key 1] : [continue]}
}]]
if {[llength $early_launches]} {
    puts ""
    puts "held early bounds: earliest launch edge after the port falls"
    puts [format "%-24s %6s %9s  %s" port flops bound launch]
    foreach launch $early_launches {
        lassign [dict get $early_bounds $launch] port stages limit
        puts [format "%-24s %6d %9.3f  %s" [get_full_name $port] $stages $limit $launch]
    }
}

# In func mode the host's reset is asserted on a clk_core edge by its own synchronizer, so
# the report has nothing to judge without a same-clock path of such a launch.
if {$mode eq "func" && !$clocked_same} {
    puts "FAIL no same-clock path of a reset launched on a clock edge"
    incr failures
}

# recovery at ss and removal at ff of each root's own reset pins
puts ""
puts "[dict get {max recovery min removal} $delay] at each root's reset pins"
puts [format "%-24s %6s %9s  %s" root ends worst "worst pin"]
foreach name [lsort [dict keys $roots]] {
    set ends [find_timing_paths -to [dict get $root_pins $name] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts [format "%-24s %6d %9s" $name 0 "no paths"]
        continue
    }
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    lassign [lindex $ranked 0] worst end
    puts [format "%-24s %6d %9.3f  %s" $name [llength $ranked] $worst [get_full_name [get_property $end endpoint]]]
}

# worst full paths: one of each kind of end for the clocked assertions, one of each port launch
proc report_path {rank result} {
    global delay early_notes
    lassign $result figure name assertion kind from last end_pin slack
    set end_name [get_full_name $end_pin]
    set last_name [get_full_name $last]
    set end [lindex [find_timing_paths -from $from -through $last -to $end_pin \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq "" || abs([get_property $end slack] - $slack) > 1e-6} {
        puts "FAIL path to $end_name through $last_name not found again"
        exit 1
    }
    # point arrivals count from the launch edge, the path's arrival from time zero
    set points [get_property $end points]
    set edge [expr {[get_property $end arrival] - [get_property [lindex $points end] arrival]}]
    puts [format "%d. %s launch, %s end, slack %.3f, %s>%s, launch edge %.3f" $rank $assertion $kind $slack \
        [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] $edge]
    puts "   from    [get_full_name $from]"
    puts "   root    $name"
    puts "   cleared $last_name"
    puts "   to      $end_name"
    puts [format "   %9s %9s  %s" delay arrival pin]
    set previous ""
    foreach point $points {
        set arrival [expr {[get_property $point arrival] + $edge}]
        set increment [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set previous $arrival
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] ne "output"
                && [get_full_name $pin] ne $last_name && [get_full_name $pin] ne $end_name} {
            continue
        }
        puts [format "   %9.3f %9.3f  %s" $increment $arrival [get_full_name $pin]]
    }
    puts [format "   required %.3f" [get_property $end required]]
    if {$kind eq "held early"} {
        lassign [dict get $early_notes $end_name] port reset_pin arrival limit
        puts [format "   %s asserts %s %.3f after its fall, the launch edge %.3f after it at the earliest, margin %.3f" \
            $port $reset_pin $arrival $limit $figure]
    }
}

puts ""
puts "worst paths"
set ranked [lsort -real -index 0 $results]
set shown {}
set clocked_kinds {}
foreach result $ranked {
    set kind [lindex $result 3]
    if {[lindex $result 2] eq "clock" && ![dict exists $clocked_kinds $kind]} {
        dict set clocked_kinds $kind 1
        lappend shown $result
    }
}
set port_launches {}
foreach result $ranked {
    set from [get_full_name [lindex $result 4]]
    if {[lindex $result 2] eq "port" && ![dict exists $port_launches $from]} {
        dict set port_launches $from 1
        lappend shown $result
    }
}
set rank 0
foreach result $shown {
    report_path [incr rank] $result
}

if {$failures} {
    puts "FAIL reset-to-output paths at $corner in $mode mode: $failures miss(es)"
    exit 1
}
puts "PASS reset-to-output paths at $corner in $mode mode"
