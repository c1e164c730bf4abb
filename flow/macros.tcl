source flow/setup.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# x on the site grid
proc on_sites {x} {
    expr {round($x / 0.46) * 0.46}
}

if {[info exists bank_arrangement] && $bank_arrangement eq "pairs"} {
    # Banks of two srams (crx_deep): the halves of a bank stand side by side, read edges
    # together, so that both capture registers share one channel. Rows of pairs run along
    # the north and south edges with their write edges on the die's edges, and the other
    # pairs and the context memory stand turned in the band's corners, read edges to the
    # band, which leaves the band open at mid-height on both sides for the ports.
    set banks {}
    set halves [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {[regexp {^u_bank(\d+)/u_(lower|upper)/u_macro$} $name -> bank half]} {
            lappend banks $inst
            dict set halves $bank $half $inst
        } elseif {[string match */u_context/u_macro $name]} {
            set context $inst
        }
    }
    if {[llength $banks] != 18 || [dict size $halves] != 9 || ![info exists context]} {
        error "macros: expected nine banks of two srams and one context memory"
    }
    set bank_master [[lindex $banks 0] getMaster]
    set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
    set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
    set gcell 6.9
    set pin_offset 0.8

    # rows: pairs west to east, a pair's halves pair_gap apart and the pairs row_pair_gap
    set row_length [expr {6 * $bank_width + 3 * $pair_gap + 2 * $row_pair_gap}]
    set row_left [on_sites [expr {$core_left + ($core_right - $core_left - $row_length) / 2}]]
    set row_right [expr {$row_left + $row_length}]
    set north_bottom [expr {floor(($core_top - $edge_distance - $bank_height + $pin_offset) / $gcell) * $gcell - $pin_offset}]
    set south_top [expr {round(($core_bottom + $edge_distance + $bank_height - $pin_offset) / $gcell) * $gcell + $pin_offset}]
    set south_bottom [expr {$south_top - $bank_height}]
    set rows {}
    foreach {row_banks orients bottom} [list $north_pairs $north_orients $north_bottom $south_pairs $south_orients $south_bottom] {
        set x $row_left
        set row {}
        foreach bank $row_banks {
            foreach half {lower upper} orient $orients {
                set inst [dict get $halves $bank $half]
                place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $bottom]] \
                    -orientation $orient -exact
                lappend row $inst
                set x [expr {$x + $bank_width + ($half eq "lower" ? $pair_gap : $row_pair_gap)}]
            }
        }
        lappend rows $row
    }

    # Turned blocks in the band's corners, band_row_gap or more from the rows' read edges.
    # The south blocks' edges lie 0.8 um above 6.9 um lines (a turned macro is 99 lines
    # tall). Their met4 rings run under the met5 straps, so the north blocks stand whole
    # strap pitches above them, which puts their edges 1.0 um above the lines. A pair's
    # halves stand band_pair_channel apart, read edges facing, a west block against the
    # rows' west end and an east block against their east end.
    set south_block_bottom [expr {ceil(($south_top + $band_row_gap - $pin_offset) / $gcell) * $gcell + $pin_offset}]
    set pitches [expr {floor(($north_bottom - $band_row_gap - $bank_width - $south_block_bottom) / $band_strap_pitch + 1e-6)}]
    set north_top [expr {$south_block_bottom + $pitches * $band_strap_pitch + $bank_width}]
    set blocks {}
    foreach {corner content} $band_blocks {
        set members [expr {$content eq "context" ? [list $context] : [list [dict get $halves $content lower] [dict get $halves $content upper]]}]
        set orients [expr {[string match north* $corner] ? $band_north_orients : $band_south_orients}]
        if {[llength $members] == 1} {
            set orients [lindex $orients [expr {[string match *west $corner] ? 0 : 1}]]
        }
        # A turned macro is as wide as its master is tall. Bottom edges keep the straps'
        # pitch, so a smaller macro in a north corner ends short of the others' top.
        set width [expr {([llength $members] - 1) * $band_pair_channel}]
        foreach inst $members {
            set width [expr {$width + double([[$inst getMaster] getHeight]) / $dbu}]
        }
        set x [expr {[string match *west $corner] ? $row_left : [on_sites [expr {$row_right - $width}]]}]
        set bottom [expr {[string match north* $corner] ? $north_top - $bank_width : $south_block_bottom}]
        foreach inst $members orient $orients {
            set turned_width [expr {double([[$inst getMaster] getHeight]) / $dbu}]
            place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $bottom]] \
                -orientation $orient -exact
            set x [on_sites [expr {$x + $turned_width + $band_pair_channel}]]
        }
        lappend blocks $members
    }

    foreach inst [concat $banks [list $context]] {
        $inst setPlacementStatus FIRM
    }

    # soft blockages over the gaps between neighbouring srams of a row
    foreach row $rows {
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            set box [$west getBBox]
            set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$east getBBox] xMin] [$box yMax]]
            $blockage setSoft
        }
    }
} else {
    set banks {}
    foreach name [lsort -dictionary [lmap cell [get_cells u_bank*/u_macro] {get_full_name $cell}]] {
        lappend banks [$block findInst $name]
    }
    set context [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]]]
    if {[llength $banks] != 9 || $context eq "NULL"} {
        error "macros: expected nine banks and one context memory"
    }

    set bank_master [[lindex $banks 0] getMaster]
    set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
    set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
    set context_master [$context getMaster]
    set context_width [expr {double([$context_master getWidth]) / $dbu}]

    # The read edge of each row faces the band. It lies 0.8 um off a 6.9 um line
    # (outside the macro), where the router finds the pins; other offsets overflowed. The
    # rows' place, gaps, edge distance and orientations come from the settings.
    set gcell 6.9
    set pin_offset 0.8
    lassign $bank_gaps gap_1 gap_2 gap_3
    set row_length [expr {4 * $bank_width + $gap_1 + $gap_2 + $gap_3}]
    if {$row_place eq "centre"} {
        set row_left [on_sites [expr {$core_left + ($core_right - $core_left - $row_length) / 2}]]
    } else {
        set row_left [on_sites [expr {$core_left + $row_west_channel}]]
    }
    set north_bottom [expr {floor(($core_top - $edge_distance - $bank_height + $pin_offset) / $gcell) * $gcell - $pin_offset}]
    set south_top [expr {round(($core_bottom + $edge_distance + $bank_height - $pin_offset) / $gcell) * $gcell + $pin_offset}]
    set south_bottom [expr {$south_top - $bank_height}]

    # banks 0 to 3 along the north edge, 4 to 7 along the south edge
    set x $row_left
    for {set column 0} {$column < 4} {incr column} {
        set place_x [format %.3f $x]
        place_macro -macro_name [[lindex $banks $column] getName] -location [list $place_x [format %.3f $north_bottom]] \
            -orientation [lindex $north_orients $column] -exact
        place_macro -macro_name [[lindex $banks [expr {$column + 4}]] getName] -location [list $place_x [format %.3f $south_bottom]] \
            -orientation [lindex $south_orients $column] -exact
        if {$column < 3} {
            set x [expr {$x + $bank_width + [lindex $bank_gaps $column]}]
        }
    }

    if {$band_arrangement eq "turned"} {
        # bank 8 and the context memory side by side in the south-west of the band
        set turned_bottom [format %.3f [expr {round(($south_top + $band_gap) / 0.005) * 0.005}]]
        place_macro -macro_name [[lindex $banks 8] getName] -location [list [format %.3f $row_left] $turned_bottom] -orientation R270 -exact
        set context_left [on_sites [expr {$row_left + $bank_height + $band_macro_gap}]]
        place_macro -macro_name [$context getName] -location [list [format %.3f $context_left] $turned_bottom] -orientation R270 -exact
    } else {
        # bank 8 and the context memory upright at the band's west end, half-way between the
        # rows or, with a band gap, that far above the south row, each top edge 0.8 um off a
        # 6.9 um line as the rows' read edges
        if {$band_gap > 0} {
            set middle [expr {$south_top + $band_gap + $bank_height / 2}]
        } else {
            set middle [expr {($south_top + $north_bottom) / 2}]
        }
        set bank8_top [expr {round(($middle + $bank_height / 2 - $pin_offset) / $gcell) * $gcell + $pin_offset}]
        lassign $band_lefts bank8_left context_left
        if {$bank8_left eq "row"} {
            set bank8_left $row_left
        } else {
            set bank8_left [on_sites [expr {$core_left + $bank8_left}]]
        }
        place_macro -macro_name [[lindex $banks 8] getName] \
            -location [list [format %.3f $bank8_left] [format %.3f [expr {$bank8_top - $bank_height}]]] \
            -orientation [lindex $band_orients 0] -exact
        set context_height [expr {double([$context_master getHeight]) / $dbu}]
        set context_top [expr {round(($middle + $context_height / 2 - $pin_offset) / $gcell) * $gcell + $pin_offset}]
        if {$context_left eq "next"} {
            set context_left [on_sites [expr {$bank8_left + $bank_width + $band_macro_gap}]]
        } else {
            set context_left [on_sites [expr {$core_left + $context_left}]]
        }
        place_macro -macro_name [$context getName] \
            -location [list [format %.3f $context_left] [format %.3f [expr {$context_top - $context_height}]]] \
            -orientation [lindex $band_orients 1] -exact
    }

    foreach inst [concat $banks [list $context]] {
        $inst setPlacementStatus FIRM
    }

    # soft blockages over the gaps between banks, where the write bus and read addresses run
    for {set column 0} {$column < 3} {incr column} {
        foreach row [list 0 4] {
            set left [[[lindex $banks [expr {$row + $column}]] getBBox] xMax]
            set right [[[lindex $banks [expr {$row + $column + 1}]] getBBox] xMin]
            set box [[lindex $banks [expr {$row + $column}]] getBBox]
            set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
            $blockage setSoft
        }
    }

    if {$band_arrangement eq "turned"} {
        # and beside bank 8's east edge, which holds its read port, over the gap to the
        # context memory and on 110 um past the bank's top, where the read nets turn towards
        # the centre; strips of 30 um run along the north edges of bank 8, which holds its
        # write port's pins, and of the context memory. Ending at the bank's top left the
        # gcells above its north-east corner one to four tracks over, and the context
        # memory's north-east corner one over.
        set west [[lindex $banks 8] getBBox]
        set east [$context getBBox]
        set corridor_end [expr {[$west yMax] + round(110.0 * $dbu)}]
        set blockage [odb::dbBlockage_create $block [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
            [$east xMin] $corridor_end]
        $blockage setSoft
        foreach box [list $west $east] {
            set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
                [expr {[$box yMax] + round(30.0 * $dbu)}]]
            $blockage setSoft
        }

        # The pocket between bank 8's top and bank 0, west of that corridor, opens to the rest
        # of the band only through the 340 um between the two banks, so logic that the placer
        # puts there sends all its wires through that cut. With the host placed there, gcells
        # along the cut ran over; the pocket is kept for the cells that serve the two banks'
        # ports.
        set north_bank [[lindex $banks 0] getBBox]
        set blockage [odb::dbBlockage_create $block [$north_bank xMin] [expr {[$west yMax] + round(30.0 * $dbu)}] \
            [$west xMax] [expr {[$north_bank yMin] - round(30.0 * $dbu)}]]
        $blockage setSoft
    } else {
        # The strips north and south of the two upright macros carry the first pass's and
        # the write path's wires to the centre, and they turn round the context memory's
        # east corners. Logic packed against that edge left gcells beside the corners one to
        # four tracks over; a soft blockage of band_corridor um east of the edge, reaching as
        # far past its corners, keeps them free for the wires.
        set box [$context getBBox]
        set corridor [expr {round($band_corridor * $dbu)}]
        if {$corridor > 0} {
            set blockage [odb::dbBlockage_create $block [$box xMax] [expr {[$box yMin] - $corridor}] \
                [expr {[$box xMax] + $corridor}] [expr {[$box yMax] + $corridor}]]
            $blockage setSoft
        }
        # and strips of band_strip um along the north and south edges of both, where their
        # ports' pins stand and the wires of the strips turn
        set strip [expr {round($band_strip * $dbu)}]
        if {$strip > 0} {
            foreach inst [list [lindex $banks 8] $context] {
                set box [$inst getBBox]
                foreach {bottom top} [list [expr {[$box yMax]}] [expr {[$box yMax] + $strip}] \
                        [expr {[$box yMin] - $strip}] [expr {[$box yMin]}]] {
                    set blockage [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $top]
                    $blockage setSoft
                }
            }
        }
    }
}

# halos: no rows within halo_x east and west and halo_y north and south of a macro
set margin_x [expr {round($halo_x * $dbu)}]
set margin_y [expr {round($halo_y * $dbu)}]
foreach inst [concat $banks [list $context]] {
    odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
