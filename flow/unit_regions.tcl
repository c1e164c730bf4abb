source scripts/unit_groups.tcl

# unit_regions holds a unit name and a box in um per entry; a unit may have several boxes
set members [dict create]
dict for {inst unit} [unit_groups $block] {
    dict lappend members $unit $inst
}

foreach {unit x0 y0 x1 y1} $unit_regions {
    set region [$block findRegion $unit]
    if {$region eq "NULL"} {
        if {![dict exists $members $unit]} {
            error "unit_regions: no cells of unit $unit"
        }
        set region [odb::dbRegion_create $block $unit]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $unit]
        foreach inst [dict get $members $unit] {
            $group addInst $inst
        }
    }
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# cell area over box area, before repair
foreach region [$block getRegions] {
    set box_area 0.0
    foreach box [$region getBoundaries] {
        set box_area [expr {$box_area + double([$box getDX]) * [$box getDY]}]
    }
    set cell_area 0.0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    puts [format "unit_regions: %s %d cells, %.0f um2 in %.0f um2, %.2f" [$region getName] \
        [llength [dict get $members [$region getName]]] [expr {$cell_area / $dbu / $dbu}] \
        [expr {$box_area / $dbu / $dbu}] [expr {$cell_area / $box_area}]]
}

# The regions steer the global placement only. Left in place, they keep the legalizer from
# putting any cell outside a group into a region, so repair's buffers went to the channels
# and die edges, far from their nets.
proc remove_unit_regions {args} {
    global block
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    puts "unit_regions: removed after global placement"
    trace remove execution global_placement leave remove_unit_regions
}
trace add execution global_placement leave remove_unit_regions
