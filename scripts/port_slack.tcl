# worst setup and hold slack through each signal port that no clock enters
proc port_slack_value {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return [format %.6f $value]
    }
    return INF
}

set stream [open $::env(SLACK_OUTPUT).new w]
puts $stream "# port slack of $::env(DESIGN_TOP), $::env(VIEW_MODE) mode at $::env(VIEW_CORNER): port, direction, setup ns, hold ns"
set timed 0
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output} || [llength [get_property $port clocks]]} {
        continue
    }
    set setup [port_slack_value [get_property $port slack_max]]
    set hold [port_slack_value [get_property $port slack_min]]
    puts $stream [join [list $name $direction $setup $hold] "\t"]
    if {$setup ne "INF" || $hold ne "INF"} {
        incr timed
    }
}
close $stream
file rename -force $::env(SLACK_OUTPUT).new $::env(SLACK_OUTPUT)
puts "views: $timed timed ports in $::env(SLACK_OUTPUT)"
