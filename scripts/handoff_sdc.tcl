namespace eval handoff {
    variable calls {}
    variable recording 1
    variable folder [file dirname [file normalize $::env(VIEW_SDC)]]
    variable carried {
        create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
        set_clock_latency set_clock_transition set_clock_groups set_clock_sense
        set_clock_gating_check set_timing_derate set_case_analysis set_logic_zero
        set_logic_one set_driving_cell set_drive set_load set_input_transition
        set_max_transition set_max_capacitance set_max_fanout set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing set_sense set_data_check
        set_min_pulse_width set_max_time_borrow group_path set_ideal_network
        set_input_delay set_output_delay
    }
}

proc handoff::names {objects} {
    lmap object $objects { get_full_name $object }
}

proc handoff::braced {names} {
    if {[llength $names] == 1 && [regexp {^[\w/.]+$} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    return "{[join $names { }]}"
}

# ports by bus where every bit is named, as the constraints write them
proc handoff::port_list {ports} {
    set names [lsort -dictionary [names $ports]]
    if {$names eq [lsort -dictionary [names [all_inputs]]]} {
        return {[all_inputs]}
    }
    if {$names eq [lsort -dictionary [names [all_outputs]]]} {
        return {[all_outputs]}
    }
    set width {}
    foreach name [names [get_ports *]] {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict incr width $bus
        }
    }
    set named {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict incr named $bus
        }
    }
    set listed {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $named $bus] == [dict get $width $bus]} {
            set name "$bus\[*\]"
        }
        if {$name ni $listed} {
            lappend listed $name
        }
    }
    return "\[get_ports [braced $listed]\]"
}

proc handoff::render {value} {
    if {![llength $value] || ![sta::is_object [lindex $value 0]]} {
        return [list $value]
    }
    set kind [sta::object_type [lindex $value 0]]
    switch $kind {
        Port {
            return [port_list $value]
        }
        Pin {
            return "\[get_pins [braced [names $value]]\]"
        }
        Clock {
            set clocks [lsort [lmap clock $value { get_name $clock }]]
            if {$clocks eq [lsort [lmap clock [all_clocks] { get_name $clock }]]} {
                return {[all_clocks]}
            }
            return "\[get_clocks [braced $clocks]\]"
        }
        LibertyCell {
            return "\[get_lib_cells [braced [lsort [lmap cell $value { string cat */ [get_name $cell] }]]]\]"
        }
        Instance {
            return "\[get_cells [braced [names $value]]\]"
        }
        Net {
            return "\[get_nets [braced [names $value]]\]"
        }
    }
    error "handoff: no way to name a $kind"
}

proc handoff::port_delay {command arguments} {
    set delay [dict create command $command clock "" reference "" sides {} add 0]
    set values {}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -clock {
                set arguments [lassign $arguments clock]
                if {[sta::is_object [lindex $clock 0]]} {
                    set clock [get_name [lindex $clock 0]]
                }
                dict set delay clock $clock
            }
            -reference_pin {
                set arguments [lassign $arguments pin]
                dict set delay reference [lindex $pin 0]
            }
            -max - -min {
                dict lappend delay sides [string range $word 1 end]
            }
            -add_delay {
                dict set delay add 1
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "handoff: $command $word can't be written as a plain number"
                }
                lappend values $word
            }
        }
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]] || [dict get $delay clock] eq ""} {
        error "handoff: $command with '$values' and clock '[dict get $delay clock]'"
    }
    if {![llength [dict get $delay sides]]} {
        dict set delay sides {max min}
    }
    set ports [lindex $values 1]
    if {![sta::is_object [lindex $ports 0]]} {
        set ports [get_ports $ports]
    }
    dict set delay budget [lindex $values 0]
    dict set delay ports [port_list $ports]
    return $delay
}

proc handoff::record {command frame arguments} {
    variable calls
    variable recording
    variable folder
    if {!$recording || [dict get $frame type] ne "source" || [dict exists $frame proc]} {
        return
    }
    set file [file normalize [dict get $frame file]]
    if {[file dirname $file] ne $folder} {
        return
    }
    set call [dict create command $command file $file line [dict get $frame line]]
    if {$command in {set_input_delay set_output_delay}} {
        dict set call delay [port_delay $command $arguments]
    } else {
        set words [lmap argument $arguments { render $argument }]
        if {$command in {set_max_transition set_max_capacitance set_max_fanout} && [lindex $arguments end] eq [current_design]} {
            lset words end {[current_design]}
        }
        dict set call text [join [list $command {*}$words] " "]
    }
    lappend calls $call
}

# Every SDC call that the constraint files make is recorded with its objects by name and
# written out again in the same order. Calls from the procs of the sign-off's sdc.tcl, which
# measure the tree, are left out.
foreach command $handoff::carried {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::handoff::real_$command
    proc ::$command args [format {
        ::handoff::record %1$s [info frame -1] $args
        uplevel 1 [list ::handoff::real_%1$s {*}$args]
    } $command]
}

# read from the repository's root with the tree built, as sign-off reads them
source scripts/view_session.tcl
set handoff::recording 0

# statements of a constraint file: comments, blank lines and whole commands
proc handoff::statements {file} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set found {}
    set text ""
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            set start $number
            if {[string trim $line] eq ""} {
                lappend found [list $start blank ""]
                continue
            }
            if {[string index [string trim $line] 0] eq "#"} {
                lappend found [list $start comment [string trim $line]]
                continue
            }
        }
        append text $line "\n"
        if {[info complete $text]} {
            lappend found [list $start command [string trimright $text]]
            set text ""
        }
    }
    return $found
}

# Comments above a call belong to it, across the variables set between them.
proc handoff::comments {call} {
    variable statements
    variable emitted
    set file [dict get $call file]
    if {![info exists statements($file)]} {
        set statements($file) [statements $file]
    }
    set found [lsearch -index 0 -integer -exact $statements($file) [dict get $call line]]
    if {$found < 0} {
        return [list {} ""]
    }
    lassign [lindex $statements($file) $found] line kind text
    set reason ""
    if {$kind eq "command"} {
        regexp {;\s*#\s*(.*)$} [lindex [split $text "\n"] end] -> reason
    }
    set above {}
    for {set index [expr {$found - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $statements($file) $index] line kind text
        if {$kind eq "command" && ![string match "set *" $text]} {
            break
        }
        if {$kind eq "comment" && ![info exists emitted($file,$line)]} {
            set emitted($file,$line) 1
            set above [linsert $above 0 $text]
        }
    }
    return [list $above $reason]
}

# Every command of the files read must have been carried.
set carried_lines {}
foreach call $handoff::calls {
    dict set carried_lines [dict get $call file],[dict get $call line] 1
}
foreach file [lsort -unique [lmap call $handoff::calls { dict get $call file }]] {
    foreach statement [handoff::statements $file] {
        lassign $statement line kind text
        regexp {^\s*(\S+)} $text -> word
        if {$kind eq "command" && $word ni {set if source} && ![dict exists $carried_lines $file,$line]} {
            puts "FAIL [file tail $file]:$line '[lindex [split $text "\n"] 0]' is not carried into the hand-off constraints"
            exit 1
        }
    }
}

# clock arrival at a port delay's reference register, early and late, from the edge
proc handoff::arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        puts "FAIL no rising arrival of $clock at [get_full_name $pin]"
        exit 1
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

set references {}
foreach call $handoff::calls {
    if {![dict exists $call delay] || [dict get $call delay reference] eq ""} {
        continue
    }
    set clock [dict get $call delay clock]
    set pin [dict get $call delay reference]
    if {![dict exists $references $clock]} {
        dict set references $clock [list [get_full_name $pin] [mean_clock_arrival $clock] {*}[handoff::arrival $pin $clock]]
    } elseif {[lindex [dict get $references $clock] 0] ne [get_full_name $pin]} {
        puts "FAIL $clock delays count from two registers"
        exit 1
    }
}

set stream [open $::env(VIEW_OUTPUT).new w]
set labels {set_propagated_clock "# clock tree as routed"}
set previous ""
set explained 0
foreach call $handoff::calls {
    lassign [handoff::comments $call] above reason
    set command [dict get $call command]
    if {![llength $above] && [dict exists $labels $command] && $command ne $previous} {
        set above [list [dict get $labels $command]]
    }
    if {[dict exists $call delay] && !$explained} {
        set explained 1
        puts $stream ""
        puts $stream "# Port delays are plain numbers for $corner. Each budget counts from the block's"
        puts $stream "# mean clock insertion at this corner, which the top balances the neighbours' clocks"
        puts $stream "# to. As in sign-off, the insertion is read at the register nearest the mean, late"
        puts $stream "# (with the derate) for -max and early for -min, and is added to an input budget and"
        puts $stream "# taken from an output budget. Delays on a generated clock carry"
        puts $stream "# -source_latency_included, because their numbers already hold the way through the"
        puts $stream "# clock's gate."
        puts $stream [format "#   %-9s %8s %8s %8s  %s" clock "mean ns" "late ns" "early ns" register]
        dict for {clock reference} $references {
            lassign $reference pin mean early late
            puts $stream [format "#   %-9s %8.4f %8.4f %8.4f  %s" $clock $mean $late $early $pin]
        }
    }
    if {[llength $above] && $previous ne ""} {
        puts $stream ""
    }
    foreach line $above {
        puts $stream $line
    }
    set previous $command
    if {![dict exists $call delay]} {
        puts $stream [expr {$reason eq "" ? [dict get $call text] : "[dict get $call text] ;# $reason"}]
        continue
    }
    set delay [dict get $call delay]
    set clock [dict get $delay clock]
    foreach side [dict get $delay sides] {
        set budget [dict get $delay budget]
        set value $budget
        set note ""
        if {[dict get $delay reference] ne ""} {
            lassign [dict get $references $clock] pin mean early late
            set insertion [expr {$side eq "max" ? $late : $early}]
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            set value [expr {$budget + $sign * $insertion}]
            set note [format "%s %s %s %s %.4f" $budget [expr {$sign > 0 ? "+" : "-"}] $clock \
                [expr {$side eq "max" ? "late" : "early"}] $insertion]
        }
        set flags ""
        if {[dict get $delay reference] ne "" && [[lindex [get_clocks $clock] 0] is_generated]} {
            set flags " -source_latency_included"
        }
        if {[dict get $delay add]} {
            append flags " -add_delay"
        }
        set text [format "%s -clock %s%s -%s %.4f %s" $command $clock $flags $side $value [dict get $delay ports]]
        set notes [lsearch -all -inline -not [list $note $reason] ""]
        puts $stream [expr {[llength $notes] ? "$text ;# [join $notes {, }]" : $text}]
    }
}
close $stream
file rename -force $::env(VIEW_OUTPUT).new $::env(VIEW_OUTPUT)

write_sdc -no_timestamp -digits 6 $::env(VIEW_EFFECTIVE).new
file rename -force $::env(VIEW_EFFECTIVE).new $::env(VIEW_EFFECTIVE)

source scripts/port_slack.tcl
puts "views: $::env(VIEW_MODE) constraints at $corner in $::env(VIEW_OUTPUT), [llength $handoff::calls] calls"
