source scripts/clock_session.tcl

# Each asynchronous reset pin is traced back through buffers and inverters to the cell or
# port that drives the net, its root. Per root: the pins it reaches, the most buffers on
# the way and the latest arrival of the release (a rising reset pin) at ss.
proc repeater {inst} {
    set cell [get_lib_cells -quiet */[get_property $inst ref_name]]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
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

set reset_pins {}
foreach register [all_registers] {
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
            lappend reset_pins $pin
        }
    }
}
if {![llength $reset_pins]} {
    puts "FAIL no asynchronous reset pin in [file tail $::env(CHECK_INPUT)]"
    exit 1
}

set roots {}
foreach pin $reset_pins {
    set depth 0
    set chain {}
    set driver [driver_of $pin]
    while {[lindex $driver 0] eq "pin" && [repeater [[lindex $driver 1] instance]]} {
        incr depth
        lappend chain [regsub {\d+$} [get_name [[lindex $driver 1] instance]] ""]
        set driver [driver_of [lindex [get_pins -of_objects [[lindex $driver 1] instance] -filter "direction == input"] 0]]
    }
    if {$driver eq ""} {
        puts "FAIL no driver behind [get_full_name $pin]"
        exit 1
    }
    set driver [lindex $driver 1]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        set arrival -1e9
    }
    set name [get_full_name $driver]
    if {![dict exists $roots $name]} {
        set root_arrival [get_property $driver arrival_max_rise]
        if {![string is double -strict $root_arrival] || abs($root_arrival) > 1e6} {
            set root_arrival -
        } else {
            set root_arrival [format %.3f $root_arrival]
        }
        dict set roots $name [dict create loads 0 depth 0 latest -1e9 latest_pin "" untimed 0 \
            root_arrival $root_arrival chain {}]
    }
    set entry [dict get $roots $name]
    dict incr entry loads
    if {$depth > [dict get $entry depth]} {
        dict set entry depth $depth
        dict set entry chain $chain
    }
    if {$arrival == -1e9} {
        dict incr entry untimed
    } elseif {$arrival > [dict get $entry latest]} {
        dict set entry latest $arrival
        dict set entry latest_pin [get_full_name $pin]
    }
    dict set roots $name $entry
}

puts "asynchronous reset nets at $corner in $mode mode, $parasitics parasitics"
puts "latest: latest rising arrival at a reset pin (ns, from the launching clock edge)"
puts [format "%-46s %6s %6s %8s %8s  %s" root loads depth root_at latest "latest pin"]
foreach name [lsort [dict keys $roots]] {
    set entry [dict get $roots $name]
    set root_arrival [dict get $entry root_arrival]
    set latest [dict get $entry latest]
    set latest [expr {$latest == -1e9 ? "-" : [format %.3f $latest]}]
    puts [format "%-46s %6d %6d %8s %8s  %s" $name [dict get $entry loads] [dict get $entry depth] \
        $root_arrival $latest [dict get $entry latest_pin]]
    set kinds {}
    foreach kind [dict get $entry chain] {
        dict incr kinds $kind
    }
    puts "  deepest chain by buffer name: [join [lmap {kind count} $kinds {format %s:%d $kind $count}] {, }]"
    if {[dict get $entry untimed]} {
        puts "  [dict get $entry untimed] reset pin(s) of $name have no rising arrival"
    }
}
puts "PASS reset trees reported at $corner"
