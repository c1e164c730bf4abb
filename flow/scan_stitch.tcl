source flow/setup.tcl

# chain 7 takes the hclk flops, chains 0 to 6 one domain of the clk_core tree each
set chain_count 8
set hclk_chain 7
set core_domains {clk_core clk_acq clk_bit}

# clock sources from the constraints; the database escapes the hierarchy separator
proc plain {name} {
    string map {\\ ""} $name
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [plain [get_full_name $source]] [get_name $clock]
    }
}
set hclk_domain [dict get $clock_sources hclk]

proc is_buffer {master_name} {
    regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master_name
}

proc is_inverter {master_name} {
    regexp {__(inv|clkinv|clkinvlp)_\d+$} $master_name
}

# domain and polarity of a clock net, traced back through buffers, inverters and clock gates
set net_domains {}
proc clock_domain {net} {
    global net_domains clock_sources
    set name [$net getName]
    if {[dict exists $net_domains $name]} {
        return [dict get $net_domains $name]
    }
    set result ""
    foreach bterm [$net getBTerms] {
        if {[dict exists $clock_sources [$bterm getName]]} {
            set result [list [dict get $clock_sources [$bterm getName]] 0]
        }
    }
    if {$result eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net $name has no driver"
        }
        set inst [$driver getInst]
        set pin [plain [$inst getName]]/[[$driver getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_sources $pin]} {
            set result [list [dict get $clock_sources $pin] 0]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set result [clock_domain [[$inst findITerm CLK] getNet]]
        } elseif {[is_buffer $master]} {
            set result [clock_domain [[$inst findITerm A] getNet]]
        } elseif {[is_inverter $master]} {
            lassign [clock_domain [[$inst findITerm A] getNet]] domain inverted
            set result [list $domain [expr {!$inverted}]]
        } else {
            error "scan_stitch: clock net $name is driven by $pin ($master)"
        }
    }
    dict set net_domains $name $result
    return $result
}

# scan flops, their domain, edge and place
set domain_flops {}
set flop_domain {}
set falling {}
set location {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    # spare scan flops stay tied and outside the chains until a metal-only change
    if {[regexp {^spare_\d+_\d+$} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set inverted 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set inverted 1
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    lassign [clock_domain [$clock_pin getNet]] domain clock_inverted
    if {$domain ne $hclk_domain && $domain ni $core_domains} {
        error "scan_stitch: [$inst getName] is clocked by $domain"
    }
    set name [$inst getName]
    dict lappend domain_flops $domain $name
    dict set flop_domain $name $domain
    dict set falling $name [expr {$inverted ^ $clock_inverted}]
    set box [$inst getBBox]
    dict set location $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer first stages: by their names in the rtl, and any flop whose data comes
# straight from a flop of another domain. No chain may end on one.
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set first_stages {}
dict for {name domain} $flop_domain {
    set data [[$block findInst $name] findITerm D]
    set source ""
    if {$data ne "NULL"} {
        set source [data_source [$data getNet]]
    }
    if {[regexp {(sync|reset)_stage1} $name]
        || ([dict exists $flop_domain $source] && [dict get $flop_domain $source] ne $domain)} {
        dict set first_stages $name 1
    }
}

# chains of the core domains: each further chain goes to the domain whose chains are longest
set chain_domains [dict create $hclk_chain $hclk_domain]
set domains_present [lmap domain $core_domains {
    if {![dict exists $domain_flops $domain]} continue
    set domain
}]
if {![dict exists $domain_flops $hclk_domain] || [llength $domains_present] > $hclk_chain} {
    error "scan_stitch: domains [dict keys $domain_flops] do not fit $chain_count chains"
}
set shares {}
foreach domain $domains_present {
    dict set shares $domain 1
}
for {set chain [llength $domains_present]} {$chain < $hclk_chain} {incr chain} {
    set longest ""
    set longest_length 0.0
    foreach domain $domains_present {
        set length [expr {double([llength [dict get $domain_flops $domain]]) / [dict get $shares $domain]}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr shares $longest
}
set chain 0
foreach domain $domains_present {
    for {set share 0} {$share < [dict get $shares $domain]} {incr share} {
        dict set chain_domains $chain $domain
        incr chain
    }
}

proc distance {a b} {
    global location
    lassign [dict get $location $a] xa ya
    lassign [dict get $location $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

# Order along a Hilbert curve over the core, so that cut pieces stay compact, then
# shorten each piece by reversing segments within a window (2-opt).
proc hilbert_order {flops} {
    global location block
    set core [$block getCoreArea]
    set side [expr {max([$core dx], [$core dy])}]
    set cells 4096
    set keyed {}
    foreach name $flops {
        lassign [dict get $location $name] x y
        set x [expr {min($cells - 1, ($x - [$core xMin]) * $cells / $side)}]
        set y [expr {min($cells - 1, ($y - [$core yMin]) * $cells / $side)}]
        set d 0
        for {set s [expr {$cells / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
            set rx [expr {($x & $s) > 0}]
            set ry [expr {($y & $s) > 0}]
            incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
            if {!$ry} {
                if {$rx} {
                    set x [expr {$cells - 1 - $x}]
                    set y [expr {$cells - 1 - $y}]
                }
                lassign [list $y $x] x y
            }
        }
        lappend keyed [list $d $name]
    }
    lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}
}

proc shorten {order window} {
    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order $i+1]
            set last [expr {min($count - 2, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $order $j]
                set d [lindex $order $j+1]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
                    set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
                    set b $c
                    set improved 1
                }
            }
        }
    }
    return $order
}

# Falling-edge flops take the front of a chain, so that each flop moves data by one place
# per clock. A synchronizer's first stage is moved off the end.
proc finish_chain {order} {
    global falling first_stages
    set falling_first {}
    set rising {}
    foreach name $order {
        if {[dict get $falling $name]} {
            lappend falling_first $name
        } else {
            lappend rising $name
        }
    }
    set order [concat $falling_first $rising]
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $first_stages [lindex $order $i]]} break
    }
    if {$i < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$i < [llength $order] - 1} {
        incr ::ends_moved
    }
    set tail [lindex $order $i]
    return [concat [lreplace $order $i $i] [list $tail]]
}

set chains {}
set ends_moved 0
foreach domain [concat $domains_present [list $hclk_domain]] {
    set order [hilbert_order [dict get $domain_flops $domain]]
    set members [lsort -integer [dict keys [dict filter $chain_domains value $domain]]]
    set pieces [llength $members]
    set count [llength $order]
    set start 0
    foreach chain $members {
        set end [expr {$start + ($count - $start) / $pieces}]
        dict set chains $chain [finish_chain [shorten [lrange $order $start $end-1] 40]]
        set start $end
        incr pieces -1
    }
}

# tie-off of scan_out in the rtl
proc remove_tie {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
        set input [[$inst findITerm A] getNet]
        $driver disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
            remove_tie $input
        }
    } elseif {[regexp {__conb_} $master]} {
        $driver disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set used 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    } else {
        error "scan_stitch: [$net getName] is driven by [$inst getName] ($master), not a tie"
    }
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set db [ord::get_db]
set and_master [$db findMaster sky130_fd_sc_hd__and2_2]
set scan_mode_net [port_net scan_mode]

# stitch: scan_in[k] to the first SCD, each Q to the next SCD, the last Q to scan_out[k]
# through an AND with scan_mode, so that scan_out stays low in functional mode
set report [open $stage_output/chains.txt w]
puts $report [format "%-5s %-8s %6s %10s  %s" chain domain length wire_um "first / last"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $chains $chain]
    set previous [port_net scan_in\[$chain\]]
    set wire 0
    set index 0
    foreach name $order {
        set inst [$block findInst $name]
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            $data disconnect
        }
        $data connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block scan_chain${chain}_$index]
        }
        set previous [$q getNet]
        if {$index > 0} {
            incr wire [distance [lindex $order $index-1] $name]
        }
        incr index
    }

    set output [port_net scan_out\[$chain\]]
    remove_tie $output
    set output [port_net scan_out\[$chain\]]
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $output
    set pin [[$block findBTerm scan_out\[$chain\]] getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}] \
        [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
    $gate setPlacementStatus PLACED

    set domain [dict get $chain_domains $chain]
    puts $report [format "%-5d %-8s %6d %10.0f  %s / %s" $chain $domain [llength $order] \
        [expr {double($wire) / $dbu}] [plain [lindex $order 0]] [plain [lindex $order end]]]
    puts [format "scan_stitch: chain %d %s %d flops, %.0f um" $chain $domain [llength $order] \
        [expr {double($wire) / $dbu}]]
}
close $report
dict for {domain flops} $domain_flops {
    puts "scan_stitch: $domain [llength $flops] flops"
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages, $ends_moved chain ends moved off them"
puts "scan_stitch: [llength [dict keys [dict filter $falling value 1]]] falling-edge flops"

# the new gates and long chain wires
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_output/$design.odb
write_def $stage_output/$design.def

# netlist for the flush simulation, without taps and other cells that have no logic
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [$master isFiller]} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $stage_output/$design.v
