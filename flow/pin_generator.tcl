# The pin generator: places the signal pins on the sides, in the ranges and in the order
# of flow/pin_order.cfg, on the macros placed by the macros stage; pins.tcl sources it
# when the settings name no pin table. Each section is a side and an anchor, which the
# settings may replace for a side (pin_west, pin_east, pin_north, pin_south):
#   above INSTANCE          west or east edge, from 20 um above the instance to 20 um
#                           below the band's top (bank 0's bottom edge)
#   between LOWER UPPER     west or east edge, from 20 um above the lower instance to
#                           20 um below the upper one
#   middle                  within 100 um of the edge's middle
#   west_of INSTANCE        north or south edge, from 10 um inside the core's corner to
#                           5 um short of the instance
#   gap INSTANCE INSTANCE   north or south edge, in the gap between the two, the first
#                           port at its centre and the rest west of it, as in crx
# Within a section the ports keep the order of their patterns, each pattern's ports in
# dictionary order, one track or more apart.

set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "pins: no instance $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

set sections {}
set file [open flow/pin_order.cfg]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "# *" $line] || $line eq "#"} continue
    if {[regexp {^#([NSEW])\s+(.*)$} $line -> side anchor]} {
        lappend sections [list $side $anchor]
        set patterns([llength $sections]) {}
        continue
    }
    lappend patterns([llength $sections]) $line
}
close $file

set all_ports [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]
set generated {}
set index 0
foreach section $sections {
    incr index
    lassign $section side anchor
    set names {}
    foreach pattern $patterns($index) {
        set matched [lsearch -all -inline -regexp $all_ports "^${pattern}\$"]
        if {![llength $matched]} {
            error "pins: '$pattern' matches no port"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    lappend generated {*}$names
    set setting [dict get {W pin_west E pin_east N pin_north S pin_south} $side]
    if {[info exists $setting]} {
        set anchor [set $setting]
    }
    set words [lassign $anchor kind]
    switch -- $kind {
        above {
            lassign [box_of [lindex $words 0]] left bottom right top
            set band_top [lindex [box_of u_bank0/u_macro] 1]
            set region [format "%s:%.2f-%.2f" [expr {$side eq "W" ? "left" : "right"}] [expr {$top + 20}] [expr {$band_top - 20}]]
        }
        between {
            set lower_top [lindex [box_of [lindex $words 0]] 3]
            set upper_bottom [lindex [box_of [lindex $words 1]] 1]
            set region [format "%s:%.2f-%.2f" [expr {$side eq "W" ? "left" : "right"}] [expr {$lower_top + 20}] [expr {$upper_bottom - 20}]]
        }
        middle {
            set middle [expr {$die_top / 2}]
            set region [format "%s:%.2f-%.2f" [expr {$side eq "W" ? "left" : "right"}] [expr {$middle - 100}] [expr {$middle + 100}]]
        }
        west_of {
            lassign [box_of [lindex $words 0]] left bottom right top
            set region [format "%s:%.2f-%.2f" [expr {$side eq "N" ? "top" : "bottom"}] [expr {$core_left + 10}] [expr {$left - 5}]]
        }
        gap {
            set west [box_of [lindex $words 0]]
            set east [box_of [lindex $words 1]]
            set centre [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
            set edge_y [expr {$side eq "N" ? $die_top : 0.0}]
            place_pin -pin_name [lindex $names 0] -layer met2 -location [list $centre $edge_y] -force_to_die_boundary
            set names [lrange $names 1 end]
            set region [format "%s:%.2f-%.2f" [expr {$side eq "N" ? "top" : "bottom"}] [expr {[lindex $west 2] + 5}] [expr {$centre - 5}]]
        }
        default {
            error "pins: unknown place '$kind'"
        }
    }
    set_io_pin_constraint -pin_names $names -region $region -group -order
}

set missing [lmap name $all_ports { expr {$name in $generated ? [continue] : $name} }]
if {[llength $missing]} {
    error "pins: the pin-order file leaves out [join $missing]"
}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks
