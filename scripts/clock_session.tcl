# one corner a session, as sign-off times it
set corner $::env(CHECK_CORNER)
set libraries [dict create ss $::env(SLOW_LIB) ff $::env(FAST_LIB)]
if {![dict exists $libraries $corner]} {
    puts "FAIL unknown corner $corner"
    exit 1
}
read_liberty [dict get $libraries $corner]
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_db $::env(CHECK_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)

# parasitics from the routed wires, the global routes or the placement
set block [ord::get_db_block]
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set wired 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}
if {$wired} {
    set parasitics extracted
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {$guided} {
    set parasitics "global routes"
    estimate_parasitics -global_routing
} else {
    set parasitics placement
    estimate_parasitics -placement
}

# clock pins of every register and sram by the clocks that reach them; the query by
# clock also returns registers behind the gates of clocks generated from it
set domain_pins {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict lappend domain_pins [get_name $clock] $pin
    }
}
proc clock_pins {clock} {
    global domain_pins
    if {![dict exists $domain_pins $clock]} {
        puts "FAIL no clock pins reached by $clock"
        exit 1
    }
    return [dict get $domain_pins $clock]
}

# late or early rising arrival at a clock pin; an unreached pin stops the check
proc clock_arrival {pin kind} {
    set arrival [get_property $pin arrival_${kind}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "FAIL no $kind arrival at [get_full_name $pin]"
        exit 1
    }
    return $arrival
}
