source scripts/clock_session.tcl

# setup at ss, hold at ff
set checks [dict create ss max ff min]
if {[llength $corner] != 1 || ![dict exists $checks $corner]} {
    puts "FAIL interface slack takes ss or ff, not $corner"
    exit 1
}
set delay [dict get $checks $corner]

set interfaces {
    west   in  {sample_phase[*] sample_channel[*] sample_valid sample_timebase[*]}
    east   in  {record_ready}
    east   out {record_data[*] record_last record_valid}
    south  in  {reset_n divider_sync}
    north  in  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
    north  out {hrdata[*] hreadyout hresp}
}
if {$mode eq "shift"} {
    lappend interfaces scan in {scan_in[*]} scan out {scan_out[*]}
}

puts "worst [dict get {max setup min hold} $delay] slack of each interface at $corner, $mode mode, $parasitics parasitics (ns)"
puts [format "%-6s %-4s %6s %9s  %s" edge side ports slack "worst path"]
set failures 0
foreach {edge side names} $interfaces {
    set ports [get_ports $names]
    if {$side eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} {
        puts [format "%-6s %-4s %6d %9s" $edge $side [llength $ports] "no paths"]
        puts "FAIL $edge $side has no timed path"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-6s %-4s %6d %9.3f  %s -> %s" $edge $side [llength $ports] $slack $start $end]
    if {$slack < 0} {
        incr failures
    }
}

if {$failures} {
    puts "FAIL interface slack at $corner in $mode mode: $failures miss(es)"
    exit 1
}
puts "PASS interface slack at $corner in $mode mode"
