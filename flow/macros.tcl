source flow/setup.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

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

# x on the site grid
proc on_sites {x} {
    expr {round($x / 0.46) * 0.46}
}

# The read edge of each row faces the band. It lies 0.8 um off a 6.9 um line
# (outside the macro), where the router finds the pins; other offsets overflowed.
set edge_distance 70.0
set bank_gap 60.0
set gcell 6.9
set pin_offset 0.8
set row_length [expr {4 * $bank_width + 3 * $bank_gap}]
set row_left [on_sites [expr {$core_left + ($core_right - $core_left - $row_length) / 2}]]
set north_bottom [expr {floor(($core_top - $edge_distance - $bank_height + $pin_offset) / $gcell) * $gcell - $pin_offset}]
set south_top [expr {round(($core_bottom + $edge_distance + $bank_height - $pin_offset) / $gcell) * $gcell + $pin_offset}]
set south_bottom [expr {$south_top - $bank_height}]

# banks 0 to 3 along the north edge, 4 to 7 along the south edge
for {set column 0} {$column < 4} {incr column} {
    set x [format %.3f [expr {$row_left + $column * ($bank_width + $bank_gap)}]]
    place_macro -macro_name [[lindex $banks $column] getName] -location [list $x [format %.3f $north_bottom]] -orientation MX -exact
    place_macro -macro_name [[lindex $banks [expr {$column + 4}]] getName] -location [list $x [format %.3f $south_bottom]] -orientation R0 -exact
}

# bank 8 and the context memory side by side in the south-west of the band
set band_gap 120.0
set turned_bottom [format %.3f [expr {round(($south_top + $band_gap) / 0.005) * 0.005}]]
place_macro -macro_name [[lindex $banks 8] getName] -location [list [format %.3f $row_left] $turned_bottom] -orientation R270 -exact
set context_left [on_sites [expr {$row_left + $bank_height + $bank_gap}]]
place_macro -macro_name [$context getName] -location [list [format %.3f $context_left] $turned_bottom] -orientation R270 -exact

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

# and beside bank 8's east edge, which holds its read port, over the gap to the context
# memory and on 110 um past the bank's top, where the read nets turn towards the centre;
# strips of 30 um run along the north edges of bank 8, which holds its write port's pins,
# and of the context memory. Ending at the bank's top left the gcells above its north-east
# corner one to four tracks over, and the context memory's north-east corner one over.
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

# The pocket between bank 8's top and bank 0, west of that corridor, opens to the rest of
# the band only through the 340 um between the two banks, so logic that the placer puts
# there sends all its wires through that cut. With the host placed there, gcells along
# the cut ran over; the pocket is kept for the cells that serve the two banks' ports.
set north_bank [[lindex $banks 0] getBBox]
set blockage [odb::dbBlockage_create $block [$north_bank xMin] [expr {[$west yMax] + round(30.0 * $dbu)}] \
    [$west xMax] [expr {[$north_bank yMin] - round(30.0 * $dbu)}]]
$blockage setSoft

# halos: no rows within 10 um of a macro
set halo 10.0
set margin [expr {round($halo * $dbu)}]
foreach inst [concat $banks [list $context]] {
    odb::dbBox_create $inst $margin $margin $margin $margin
}
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
