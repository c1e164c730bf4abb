set ::clock_tree_built 0
source flow/corners.tcl

# A buffer at every port that switches. The chains are stitched by now, so the scan
# ports get theirs too. buffer_ports leaves out ports that case analysis holds (scan_en,
# scan_mode, the gated scan outputs), so those get one here.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|inv|clkinv)_} \
                [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name port_buffer
    }
}
detailed_placement

# The tree builder would balance the far sram ports together with the registers and
# pull the whole target up to them, so each port's clock gate, which stands beside the
# port's clock pin, leaves the tree here and gets a branch of its own from the core gate's
# input afterwards, in crx and crx_deep alike. A design whose settings set
# sram_gates_in_tree keeps the gates in the register tree instead.
set sram_pins {}
set sram_gate_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach term {clk0 clk1} {
            set iterm [$inst findITerm $term]
            lappend sram_pins $iterm
            set gate_clock [[[[$iterm getNet] getFirstOutput] getInst] findITerm CLK]
            lappend sram_gate_pins $gate_clock
            if {!$sram_gates_in_tree} {
                $gate_clock disconnect
            }
        }
    }
}

# Clusters of up to 40 registers within 150 um take a level out of the tree over the
# spread band: insertion at ss fell from 3.69 to 3.04 ns (runs 08). The root drives the
# 1 mm from the clk_core pin to the gates at the centre; left to pick it, the builder
# took a clkbuf_16 and a buf_8 there on release 2.0's layout, and the latest flop and
# sram pin came 3.60 ns after the pin at ss; an inv_16, with the inverter it then puts at
# the centre, brings that to 3.28 ns (run 14).
#
# On crx_deep's wider band the builder's latest register moved by up to 0.7 ns with the
# cluster size on one placement, so where the settings list cluster sizes and spans
# (register_tree_clusters) each is built in turn and the tree whose latest clk_acq or
# clk_bit register comes earliest at ss is kept. The divided clocks set the tree, since
# the core gate's input loses its delay below. A tree built after another in one session
# can differ from the same tree built alone (clusters of 30 within 120 um on crx: latest
# register 3.67 ns built second in a list, 3.30 ns alone, on the placement estimate), so
# the kept tree is the one that was measured only when it is the last of the list.
if {[info exists register_tree_clusters]} {
    set best ""
    foreach {size span} $register_tree_clusters {
        clock_tree_synthesis -max_skew 0.3 -sink_clustering_size $size -sink_clustering_max_diameter $span \
            -root_buf sky130_fd_sc_hd__inv_16
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)
        estimate_parasitics -placement
        set latest 0.0
        foreach pin [all_registers -clock [get_clocks {clk_acq clk_bit}] -clock_pins] {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        puts [format "register tree: clusters of %d within %.0f um, latest divided register %.3f ns" $size $span $latest]
        if {$best eq "" || $latest < [lindex $best 0]} {
            set best [list $latest $size $span]
        }
    }
    set ::clock_tree_built 0
    read_sdc $::env(FUNC_SDC)
    lassign $best latest size span
    if {"$size $span" ne [lrange $register_tree_clusters end-1 end]} {
        clock_tree_synthesis -max_skew 0.3 -sink_clustering_size $size -sink_clustering_max_diameter $span \
            -root_buf sky130_fd_sc_hd__inv_16
    }
    puts [format "register tree: clusters of %d within %.0f um kept" $size $span]
} else {
    clock_tree_synthesis -max_skew 0.3 -sink_clustering_size 40 -sink_clustering_max_diameter 150 \
        -root_buf sky130_fd_sc_hd__inv_16
}

# The builder delays the core gate's input to line clk_core up with the divided clocks.
# That delay goes (the core gate moves to the earliest gate input), so the clk_core
# registers run a little ahead and the sram branch has room to reach the far banks.
estimate_parasitics -placement
set core_clock [[$block findInst u_clocking/u_core_gate/u_cell] findITerm CLK]
set earliest $core_clock
foreach gate {u_core_gate u_acq_gate u_bit_gate} {
    set pin [get_pins u_clocking/$gate/u_cell/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$gate eq "u_core_gate" || $arrival < $earliest_arrival} {
        set earliest [[$block findInst u_clocking/$gate/u_cell] findITerm CLK]
        set earliest_arrival $arrival
    }
}
set padded [$core_clock getNet]
set target [$earliest getNet]
if {$padded ne $target} {
    $core_clock disconnect
    $core_clock connect $target
}
while {[llength [$padded getITerms]] == 1} {
    set driver [[lindex [$padded getITerms] 0] getInst]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    puts "removed [$driver getName] ([[$driver getMaster] getName]) before the core gate"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $padded
    set padded $input_net
}

# On the way from the clk_core pin to the clocking gates the builder can end in a pair of
# inverters side by side, which adds two stages and no reach. Each such pair ahead of a
# gate is skipped: the second inverter's loads move to the first one's input, which has
# the same sense, and the inverters that are left without loads go. The pairs ahead of
# all three gates go alike, so the domains keep their balance.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc is_inverter {inst} {
    regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]
}
proc drop_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName]) ahead of the clocking gates"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return 1
        }
    }
    odb::dbInst_destroy $inst
    return 1
}
set pair_span [expr {round(50 * $dbu)}]
set skipped 0
foreach gate {u_core_gate u_acq_gate u_bit_gate} {
    set net [[[$block findInst u_clocking/$gate/u_cell] findITerm CLK] getNet]
    while {[set second [net_driver $net]] ne ""} {
        set middle [input_net $second]
        set first [net_driver $middle]
        if {$first eq "" || ![is_inverter $second] || ![is_inverter $first]} {
            set net $middle
            continue
        }
        set box_first [$first getBBox]
        set box_second [$second getBBox]
        if {abs([$box_first xMin] - [$box_second xMin]) + abs([$box_first yMin] - [$box_second yMin]) > $pair_span} {
            set net $middle
            continue
        }
        set upstream [input_net $first]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $upstream
            }
        }
        drop_unloaded $second
        drop_unloaded $first
        incr skipped
        set net $upstream
    }
}
puts "clocking gates: $skipped pairs of inverters skipped"

if {!$sram_gates_in_tree} {
    # sram branch: one root buffer beside the core gate on the gate's input, then a tree of
    # its own, or in crx_deep a trunk to the taps of its zones (flow/sram_trunk.tcl)
    set gate [$block findInst u_clocking/u_core_gate/u_cell]
    set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set root [odb::dbInst_create $block $root_master clkbuf_sram_root]
    set gate_box [$gate getBBox]
    $root setLocation [$gate_box xMax] [$gate_box yMin]
    $root setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clknet_sram_root]
    $sram_net setSigType CLOCK
    [$root findITerm A] connect [[$gate findITerm CLK] getNet]
    [$root findITerm X] connect $sram_net
    if {[info exists sram_zones]} {
        source flow/sram_trunk.tcl
    } else {
        foreach iterm $sram_gate_pins {
            $iterm connect $sram_net
        }
        global_connect
        clock_tree_synthesis -clk_nets clknet_sram_root -max_skew 0.3
    }

    # The sram branch is shorter than the register tree, so it gets delay cells ahead of its
    # root buffer until the mean arrival at the srams' clock pins is within 0.25 ns of the
    # clk_core registers'. A cell that leaves the branch further off than before comes out
    # again. Each cell drives only the
    # root buffer, a step of about 0.15 ns at ss: one on the root's own net drove the whole
    # branch and moved it by 0.85 ns, from 0.45 ns early to 0.4 ns late (runs 11).
    set sram_sta_pins [lmap iterm $sram_pins {sta::db_to_sta_pin $iterm}]
    set register_pins [all_registers -clock clk_core -clock_pins]
    proc mean_arrival {pins} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        expr {$total / [llength $pins]}
    }
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $register_pins] - [mean_arrival $sram_sta_pins]}]
    for {set count 0} {$count < 12 && $gap >= 0.25} {incr count} {
        set delay_cell [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins clkbuf_sram_root/A] \
            -location [list [expr {double([[$root getBBox] xMin]) / $dbu}] [expr {double([[$root getBBox] yMin]) / $dbu}]] \
            -buffer_name clkdly_sram -net_name clknet_sram_delay]
        estimate_parasitics -placement
        set next_gap [expr {[mean_arrival $register_pins] - [mean_arrival $sram_sta_pins]}]
        if {abs($next_gap) > abs($gap)} {
            remove_buffers [get_cells [get_full_name $delay_cell]]
            estimate_parasitics -placement
            break
        }
        set gap $next_gap
    }
    set gap [expr {[mean_arrival $register_pins] - [mean_arrival $sram_sta_pins]}]
    puts [format "sram branch: %d delay cells, %.3f ns before the registers" $count $gap]
}

detailed_placement
check_placement -verbose

# the clocks are propagated from here on
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
