source flow/setup.tcl

# The pins stay where release 1.2 had them, so that the top takes the block's new views
# without a change. flow/pin_positions.tsv holds each signal pin's shape from release
# 1.2's layout, where the pin placer had put them on the sides and in the ranges of
# flow/pin_order.cfg.
set tech [ord::get_db_tech]
set placed {}
set file [open flow/pin_positions.tsv]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL" || $y1 eq ""} {
        error "pins: unusable line in the pin table: $line"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus LOCKED
    lappend placed $name
}
close $file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins: the pin table leaves out [$bterm getName]"
    }
}
puts "pins: [llength $placed] pins placed from the table"

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
