source flow/setup.tcl

add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Bank 8 and the context memory are turned, so their met4 rings run east to west
# under the met5 straps. Each met5 pair lies on the rings' lower sides: vssd1 at
# 2.23 um and vccd1 at 5.63 um above the macros' bottom edge.
set turned [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
set turned_bottom [expr {double([[[$block findInst [get_full_name $turned]] getBBox] yMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_width 1.6
set strap_spacing 1.8
set strap_pitch 27.2
set ground_ring 2.23
set strap_offset [expr {fmod($turned_bottom + $ground_ring - $core_bottom, $strap_pitch)}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.3f $strap_offset] -starts_with GROUND
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# sram rings join the met5 straps that cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
check_power_grid -net vccd1 -floorplanning
check_power_grid -net vssd1 -floorplanning

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
