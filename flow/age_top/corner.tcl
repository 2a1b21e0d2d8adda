# Corner group upkeep

# Match the corner's group to the cells that stand in the corner. The legalizer pulls every member into the
# corner and keeps other cells out, and a new tree, repair or hold buffer joins its load's group or none,
# wherever it stands.
proc match_corner {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            lassign [$inst getLocation] x y
            set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
            set member [expr {[$inst getGroup] ne "NULL"}]
            if {$inside && !$member} {
                $group addInst $inst
            } elseif {!$inside && $member} {
                $group removeInst $inst
            }
        }
    }
}

# Lift the corner's region while the tree builder places its buffers, whose legalizer would keep them
# out of the corner, and set it again with the same box and name
proc lift_corner {} {
    set block [ord::get_db_block]
    set region [lindex [$block getRegions] 0]
    set box [lindex [$region getBoundaries] 0]
    set ::corner_region [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set group [lindex [$region getGroups] 0]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

proc restore_corner {} {
    set block [ord::get_db_block]
    lassign $::corner_region name x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region $name
    match_corner
}

# Read the slow and fast corners, the partition's view in each, and the typical corner where asked
proc read_corners {{typical 0}} {
    if {$typical} {
        define_corners slow typical fast
    } else {
        define_corners slow fast
    }
    foreach lib [concat $::env(LIB_FILES) [list $::env(CHANNEL_LIB)]] {
        read_liberty -corner slow $lib
    }
    if {$typical} {
        foreach lib [concat $::env(TYPICAL_LIBS) [list $::env(CHANNEL_TYPICAL_LIB)]] {
            read_liberty -corner typical $lib
        }
    }
    foreach lib [concat $::env(FAST_LIBS) [list $::env(CHANNEL_FAST_LIB)]] {
        read_liberty -corner fast $lib
    }
}
