source flow/setup.tcl

# Every flop becomes its scan twin (sky130_fd_sc_hd__dfrtp_1 to sdfrtp_1, edfxtp_1
# to sedfxtp_1). Scan enable goes to the scan_en port now, so that placement buffers
# it; scan data stays open until the chains are stitched by location.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df.*)$} $name -> kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
        error "scan_replace: $name has no scan twin"
    }
    set instance_name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend connections [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan_replace: $swapped flops swapped"

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
