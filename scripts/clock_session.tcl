# one corner a session, as sign-off times it; a check that weighs setup against hold
# names both corners and gets them as scenes of one session
set corner $::env(CHECK_CORNER)
set libraries [dict create ss $::env(SLOW_LIB) ff $::env(FAST_LIB)]
foreach name $corner {
    if {![dict exists $libraries $name]} {
        puts "FAIL unknown corner $name"
        exit 1
    }
}
if {[llength $corner] == 1} {
    read_liberty [dict get $libraries $corner]
    foreach view $::env(MACRO_LIBS) {
        read_liberty $view
    }
} else {
    define_corners {*}$corner
    foreach name $corner {
        read_liberty -corner $name [dict get $libraries $name]
        foreach view $::env(MACRO_LIBS) {
            read_liberty -corner $name $view
        }
    }
}
read_db $::env(CHECK_INPUT)
set ::clock_tree_built 1

# func constraints unless the check asks for shift
set mode func
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
    set mode $::env(CHECK_MODE)
}
set constraints [dict create func FUNC_SDC shift SHIFT_SDC]
if {![dict exists $constraints $mode]} {
    puts "FAIL unknown mode $mode"
    exit 1
}
read_sdc $::env([dict get $constraints $mode])
source $::env(RC_TCL)

# Parasitics: the sign-off SPEF of each corner where the check is given a folder of them,
# else the platform's nominal rules on the routed wires, or estimates from the global
# routes or the placement. A check that sets signoff_parasitics_only takes a routed layout
# only with the sign-off SPEF, since max RC gives met3 and met4, which carry the clock,
# about 40% more resistance than the nominal rules.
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
set spef_dir ""
if {[info exists ::env(CHECK_SPEF_DIR)]} {
    set spef_dir $::env(CHECK_SPEF_DIR)
}
if {$spef_dir ne ""} {
    set spef_files {}
    foreach name $corner {
        regexp {__([^/]+)\.lib$} [dict get $libraries $name] -> corner_name
        set spef $spef_dir/$corner_name.spef
        if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(CHECK_INPUT)]} {
            puts "FAIL $spef is missing or older than $::env(CHECK_INPUT); run sign-off on this layout first"
            exit 1
        }
        if {[llength $corner] == 1} {
            read_spef $spef
        } else {
            read_spef -corner $name $spef
        }
        lappend spef_files $spef
    }
    set parasitics "sign-off SPEF"

    # A clock net that the SPEF leaves out, or a driver that it only partly covers, means
    # that the SPEF belongs to another layout.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially} $annotation -> partial]} {
        puts "FAIL no annotation report for $spef_dir"
        exit 1
    }
    if {$partial > 0} {
        puts "FAIL $partial drivers are only partly annotated by the SPEF in $spef_dir"
        exit 1
    }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name ne "" && ![string match "Found *" $name]} {
            dict set unannotated $name 1
        }
    }
    set bare_clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        } else {
            set name [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
        }
        if {[dict exists $unannotated [string map {\\ ""} $name]]} {
            puts "FAIL clock net [$net getName] has no parasitics in the SPEF in $spef_dir"
            incr bare_clock_nets
        }
    }
    if {$bare_clock_nets} {
        exit 1
    }
} elseif {$wired && [info exists signoff_parasitics_only]} {
    puts "FAIL $::env(CHECK_INPUT) is routed and no sign-off SPEF folder is given (CHECK_SPEF_DIR)"
    exit 1
} elseif {$wired} {
    set parasitics "nominal extraction ([file tail $::env(RCX_RULES)])"
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {$guided} {
    set parasitics "global-route estimate"
    estimate_parasitics -global_routing
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}
if {$spef_dir ne ""} {
    puts "parasitics: [join $spef_files {, }]"
} else {
    puts "parasitics: $parasitics"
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
proc clock_arrival {pin kind {scene ""}} {
    if {$scene eq ""} {
        set arrival [get_property $pin arrival_${kind}_rise]
    } else {
        set arrival [scene_arrival $pin $kind $scene]
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "FAIL no $kind arrival at [get_full_name $pin]"
        exit 1
    }
    return $arrival
}

# With two scenes the pin's properties give the extreme over both, so the arrival of one
# scene is read from its report line, "(clock ^) r early:late".
proc scene_arrival {pin kind scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    foreach clock [get_property $pin clocks] {
        set head "([get_name $clock] ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            return [expr {$kind eq "max" ? $late : $early}]
        }
    }
    return ""
}
