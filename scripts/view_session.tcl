# One corner a session. With several corners loaded, a fast view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set design $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)

read_liberty $::env(VIEW_CELLS)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_db $::env(VIEW_INPUT)
source $::env(VIEW_TIMING_SETUP)

# The constraints measure the tree for their port delays, and a load that they set is
# timed wrongly until the parasitics are read again, so the SPEF is read on both sides
# of them, as sign-off reads it.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
uplevel #0 [list source $::env(VIEW_SDC)]
read_spef $::env(VIEW_SPEF)

# A driver that the report calls unannotated passes where its net has no load (an unused
# carry) or has wire capacitance all the same: the report also lists every sram output.
# Any other means that the SPEF belongs to another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially} $line -> count] && $count > 0} {
        puts "FAIL $count drivers are only partly annotated by $::env(VIEW_SPEF)"
        exit 1
    }
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        puts "FAIL unknown driver '$name' in the annotation report"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    with_output_to_variable report { report_net -digits 6 [get_full_name $net] }
    if {![regexp {Number of loads: (\d+)} $report -> loads] || ![regexp {Wire capacitance: ([0-9.eE+-]+)} $report -> wire]} {
        puts "FAIL no load count or wire capacitance for [get_full_name $net]"
        exit 1
    }
    if {$loads > 0 && $wire == 0} {
        puts "FAIL $name drives a loaded net that $::env(VIEW_SPEF) does not annotate"
        incr unannotated
    }
}
if {$unannotated} {
    exit 1
}
puts "views: $listed drivers listed without parasitics, each unloaded or wired in [file tail $::env(VIEW_SPEF)]"
