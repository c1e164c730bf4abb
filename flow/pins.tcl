source flow/setup.tcl

# crx's pins stay where release 1.2 had them, so that the top takes the block's new views
# without a change: its settings name flow/pin_positions.tsv, which holds each signal
# pin's shape from release 1.2's layout, where the pin generator had put them on the
# sides and in the ranges of flow/pin_order.cfg. A derivative on another outline names
# no table, and the pin generator places its pins by the same file for its edges.
set placed {}
if {$pin_table eq "generate"} {
    source flow/pin_generator.tcl
    set placed $generated
} else {
    set tech [ord::get_db_tech]
    set file [open $pin_table]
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
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins: the pin table leaves out [$bterm getName]"
    }
}
puts "pins: [llength $placed] pins placed ([expr {$pin_table eq "generate" ? "by the pin generator" : "from $pin_table"}])"

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
