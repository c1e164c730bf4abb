set signoff_parasitics_only 1
source scripts/clock_session.tcl

# A margin in ns, taken off every slack, tightens the check for a trial run.
set margin 0.0
if {[info exists ::env(CHECK_PULSE_MARGIN)] && $::env(CHECK_PULSE_MARGIN) ne ""} {
    set margin $::env(CHECK_PULSE_MARGIN)
}
set failures 0

# pins to check: register and sram clock pins that a clock reaches, and the clock gates
set checked {}
set unclocked 0
set gate_pins [lmap gate [get_cells -hier -filter "ref_name =~ sky130_fd_sc_hd__*clkp_*"] {
    get_pins [get_full_name $gate]/CLK
}]
foreach pin [concat [all_registers -clock_pins] $gate_pins] {
    set name [get_full_name $pin]
    if {[dict exists $checked $name]} {
        continue
    }
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[string match *clkp_* $master]} {
        set kind "clock gate"
    } elseif {[string match *__dl* $master]} {
        set kind latch
    } else {
        set kind flop
    }
    dict set checked $name $kind
}

# every pulse width and period check of the design, worst first
with_output_to_variable report {
    report_check_types -min_pulse_width -min_period -max_count 10000000 -digits 3 -no_line_splits
}
set rows {}
set section ""
foreach line [split $report \n] {
    set line [string trimright $line]
    if {$line eq "" || [string match {\[INFO*} $line] || [string match {\[WARNING*} $line] || [regexp {^-+$} $line]} {
        continue
    }
    if {[regexp {^\s+Required\s+Actual$} $line]} {
        set section width
        continue
    }
    if {[regexp {^\s+Min$} $line]} {
        set section period
        continue
    }
    if {[regexp {^Pin\s+(Width\s+Width|Period\s+Period)\s+Slack$} $line]} {
        continue
    }
    if {$section eq "width" && [regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
            $line -> pin sense required actual slack]} {
        lappend rows [list $pin $sense $required $actual $slack]
        continue
    }
    if {$section eq "period" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
            $line -> pin actual required slack]} {
        lappend rows [list $pin period $required $actual $slack]
        continue
    }
    puts "FAIL unparsed line of the pulse width report: $line"
    exit 1
}

# worst check per kind of pin and sense
set found {}
set worst {}
set counts {}
foreach row $rows {
    lassign $row pin sense required actual slack
    if {![dict exists $checked $pin]} {
        continue
    }
    set kind [dict get $checked $pin]
    dict set found $pin $sense $required
    dict incr counts "$kind $sense"
    if {![dict exists $worst "$kind $sense"] || $slack < [lindex [dict get $worst "$kind $sense"] 0]} {
        dict set worst "$kind $sense" [list $slack $required $actual $pin]
    }
}

# a pin with no pulse width check has no limit in its view
set missing {}
dict for {pin kind} $checked {
    if {![dict exists $found $pin high] && ![dict exists $found $pin low]} {
        dict lappend missing $kind $pin
    }
}

puts "minimum pulse width and period at $corner, $parasitics parasitics, against the Liberty views (ns)"
puts [format "%-11s %6s %-7s %6s %8s %8s %8s  %s" kind pins check rows required actual slack verdict]
foreach kind {flop latch "clock gate" sram} {
    set pins [llength [lsearch -all [dict values $checked] $kind]]
    if {!$pins} {
        continue
    }
    foreach sense {high low period} {
        if {![dict exists $worst "$kind $sense"]} {
            puts [format "%-11s %6d %-7s %6d %8s %8s %8s  %s" $kind $pins $sense 0 - - - "none in the views"]
            continue
        }
        lassign [dict get $worst "$kind $sense"] slack required actual pin
        set verdict pass
        if {$slack - $margin < 0} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-11s %6d %-7s %6d %8.3f %8.3f %8.3f  %s" $kind $pins $sense \
            [dict get $counts "$kind $sense"] $required $actual $slack $verdict]
        puts "                           $pin"
    }
    if {[dict exists $missing $kind]} {
        set pins [dict get $missing $kind]
        puts [format "%-11s %6d %-7s %6s %8s %8s %8s  %s" $kind [llength $pins] - - - - - "FAIL no min_pulse_width in the view"]
        foreach pin [lrange $pins 0 9] {
            puts "                           $pin"
        }
        incr failures
    }
}
puts "clock pins without a clock, not checked: $unclocked"

# The sram views give min_pulse_width and minimum_period as timing groups of each clock
# pin. They are read from the files so that a view without them is seen.
proc liberty_block {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {!$depth} {
                    return [string range $text $open+1 $index-1]
                }
            }
        }
    }
    return ""
}

set view_limits {}
foreach view $::env(MACRO_LIBS) {
    set stream [open $view]
    set text [read $stream]
    close $stream
    if {![regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell]} {
        puts "FAIL no cell in $view"
        exit 1
    }
    foreach {match name} [regexp -all -indices -inline {pin\s*\(\s*"?(clk[0-9]+)"?\s*\)\s*\{} $text] {
        set pin [string range $text {*}$name]
        set body [liberty_block $text [lindex $match 0]]
        foreach timing [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $body] {
            set group [liberty_block $body [lindex $timing 0]]
            if {![regexp {timing_type\s*:\s*"?(\w+)"?} $group -> type]} {
                continue
            }
            foreach constraint {rise_constraint fall_constraint} sense {high low} {
                set at [string first $constraint $group]
                if {$at < 0} {
                    continue
                }
                regexp {values\s*\(([^)]*)\)} [liberty_block $group $at] -> values
                set numbers [regexp -all -inline {[0-9.]+(?:e-?[0-9]+)?} $values]
                set limit [tcl::mathfunc::max {*}$numbers]
                if {$type eq "min_pulse_width"} {
                    dict set view_limits $cell $pin $sense $limit
                } elseif {$type eq "minimum_period"} {
                    dict set view_limits $cell $pin period $limit
                }
            }
        }
    }
}

# high and low phases at the sram clock pins from the propagated clock's edges: high
# from the late rise to the early fall, low from the late fall to the next early rise,
# with no reconvergence credit; duty from the late edges
puts ""
puts "sram clock pins at $corner: rising and falling arrivals, phases and duty (ns)"
puts [format "%-48s %7s %7s %7s %7s %7s %6s %7s %7s %7s  %s" \
    pin rise fall period high low duty% min_high min_low slack verdict]
set sram_worst 1e9
dict for {name kind} $checked {
    if {$kind ne "sram"} {
        continue
    }
    set pin [get_pins $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [lindex [split $name /] end]
    set clock [lindex [get_property $pin clocks] 0]
    set period [get_property $clock period]
    set rise_late [clock_arrival $pin max]
    set rise_early [clock_arrival $pin min]
    set fall_late [get_property $pin arrival_max_fall]
    set fall_early [get_property $pin arrival_min_fall]
    foreach value [list $fall_late $fall_early] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            puts "FAIL no falling arrival at $name"
            exit 1
        }
    }
    set high [expr {$fall_early - $rise_late}]
    set low [expr {$rise_early + $period - $fall_late}]
    set duty [expr {100.0 * ($fall_late - $rise_late) / $period}]
    if {![dict exists $view_limits $cell $port high] || ![dict exists $view_limits $cell $port low]} {
        puts [format "%-48s %7.3f %7.3f %7.3f %7.3f %7.3f %6.1f %7s %7s %7s  %s" \
            $name $rise_late $fall_late $period $high $low $duty - - - "FAIL no min_pulse_width in the view"]
        incr failures
        continue
    }
    set min_high [dict get $view_limits $cell $port high]
    set min_low [dict get $view_limits $cell $port low]
    set slack [expr {min($high - $min_high, $low - $min_low)}]
    set sram_worst [expr {min($sram_worst, $slack)}]
    set verdict pass
    if {$slack - $margin < 0} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-48s %7.3f %7.3f %7.3f %7.3f %7.3f %6.1f %7.3f %7.3f %7.3f  %s" \
        $name $rise_late $fall_late $period $high $low $duty $min_high $min_low $slack $verdict]
}
dict for {cell pins} $view_limits {
    dict for {pin limits} $pins {
        set text [lmap {sense limit} $limits { format "%s %s" $sense $limit }]
        puts "view of $cell, $pin: [join $text {, }]"
    }
}
puts [format "margin %.3f taken off every slack; the sram views are typical (25 C, 1.8 V) only" $margin]

if {$failures} {
    puts "FAIL pulse width at $corner: $failures miss(es)"
    exit 1
}
puts "PASS pulse width at $corner"
