# Channel regions during the tree and repairs

# Take the channel regions down, keeping their boxes and members. The placer and the tree builder
# keep every cell outside a group out of a region, so while the regions stand the tree and the
# repairs put a channel's clock and hold buffers outside its strip.
proc lift_channel_regions {} {
    set block [ord::get_db_block]
    set saved {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set members [lmap inst [$group getInsts] {$inst getName}]
        lappend saved [list [$group getName] [$region getName] [$region getRegionType] $boxes $members]
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $saved
}

# Put the regions back, and join every other logic cell whose centre stands in a region's boxes
# to its group, so that legalization keeps it there
proc restore_channel_regions {saved} {
    set block [ord::get_db_block]
    set groups {}
    foreach entry $saved {
        lassign $entry group_name region_name type boxes members
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $group_name]
        foreach name $members {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                $group addInst $inst
            }
        }
        lappend groups [list $group $boxes]
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $groups {
            lassign $entry group boxes
            foreach bounds $boxes {
                lassign $bounds x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} {
                break
            }
        }
    }
    return $joined
}
