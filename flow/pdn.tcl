source flow/setup.tcl

add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# The turned srams' met4 rings run east to west under the met5 straps (bank 8 and the
# context memory in crx, the band's corner blocks in crx_deep). Each met5 pair lies on the
# rings' lower sides: vssd1 at 2.23 um and vccd1 at 5.63 um above the macros' bottom edge,
# so the turned macros' bottom edges must lie whole strap pitches apart.
set strap_width 1.6
set strap_spacing 1.8
set strap_pitch 27.2
set ground_ring 2.23
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_offset ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set offset [expr {fmod(double([[$inst getBBox] yMin]) / $dbu + $ground_ring - $core_bottom, $strap_pitch)}]
    if {$strap_offset eq ""} {
        set strap_offset $offset
    } elseif {abs($offset - $strap_offset) > 0.005} {
        error "pdn: [$inst getName] is turned off the met5 straps' pitch"
    }
}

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
