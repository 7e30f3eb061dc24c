# Spare cell islands

source $::env(FLOW_DIR)/read_settings.tcl
read_settings spares
read_settings scan
read_settings floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set physical_pattern {^(TAPCELL|FILLER|DECAP|TIE)}

# Look up the masters of the mix and the ties
set mix {}
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL" || ![string match *_ASAP7_75t_R $name]} {
        error "spare master $name is not an RVT cell of the kit"
    }
    lappend mix $master $count
}
set tie_master [$db findMaster $spare_tie_cell]

# Count the tie cells of an island
proc input_pins {master} {
    lmap mterm [$master getMTerms] {
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
    }
}
set inputs 0
foreach {master count} $mix {
    incr inputs [expr {$count * [llength [input_pins $master]]}]
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# Collect the rows by their height in the core, with their spans and orientation
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Pack the island into its rows, widest cells first, each into the row that has the most room
set widths [lsort -integer -decreasing [concat {*}[lmap {master count} $mix {lrepeat $count [$master getWidth]}] \
    [lrepeat $tie_count [$tie_master getWidth]]]]
set used [lrepeat $spare_rows 0]
foreach width $widths {
    set row [lsearch -exact $used [tcl::mathfunc::min {*}$used]]
    lset used $row [expr {[lindex $used $row] + $width}]
}
set footprint_width [expr {[tcl::mathfunc::max {*}$used] + 2 * $site_width}]
set footprint_height [expr {$spare_rows * $row_pitch}]

# Find the macros with their keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMax] + $halo}]]
    }
}

# Map the cell area of the global placement on a 1 um grid, and keep the centres of the logic
# cells, which every island serves. Global placement leaves some cells over a macro's edge, and
# each of these is taken at the nearest edge of the keep-out, where legalization will put it.
array set crowding {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$left < $x && $x < $right && $bottom < $y && $y < $top} {
            set edges [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
        }
    }
    set bin [expr {$x / $dbu}],[expr {$y / $dbu}]
    if {![info exists crowding($bin)]} {
        set crowding($bin) 0
    }
    set crowding($bin) [expr {$crowding($bin) + [$master getWidth] * [$master getHeight]}]
    if {![regexp $physical_pattern [$master getName]]} {
        lappend logic_cells [list $x $y]
    }
}

# Collect the fence regions, which only their own group's cells may enter
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Check that rows cover a footprint whole
proc rows_cover {x0 y0 x1} {
    global row_spans spare_rows row_pitch
    for {set index 0} {$index < $spare_rows} {incr index} {
        set y [expr {$y0 + $index * $row_pitch}]
        if {![info exists row_spans($y)]} {
            return 0
        }
        set covered 0
        foreach span $row_spans($y) {
            if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

# Check that a footprint stands whole in rows, and inside a box if one is given or clear of every
# fence by 1 um otherwise
proc fits {x0 y0 inside} {
    global fences dbu footprint_width footprint_height
    set x1 [expr {$x0 + $footprint_width}]
    set y1 [expr {$y0 + $footprint_height}]
    if {![rows_cover $x0 $y0 $x1]} {
        return 0
    }
    if {$inside ne ""} {
        lassign $inside left bottom right top
        return [expr {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top}]
    }
    foreach fence $fences {
        lassign $fence left bottom right top
        if {$x0 < $right + $dbu && $left - $dbu < $x1 && $y0 < $top + $dbu && $bottom - $dbu < $y1} {
            return 0
        }
    }
    return 1
}

# Find the least crowded footprint in rows near a target, inside a box if one is given and clear
# of every fence otherwise. The crowding counts a 1 um ring around the footprint, and the
# distance from the target breaks near ties. Where no rows lie within the search distance, as
# for a target on a macro, the search widens step by step to four times it.
proc find_spot {target_x target_y inside search} {
    global block row_spans crowding fences dbu site_width footprint_width footprint_height
    set origin [[$block getCoreArea] xMin]
    set best ""
    set best_score 1e18
    for {set widen 1} {$widen <= 4 && $best eq ""} {incr widen} {
        set reach [expr {round($widen * $search * $dbu)}]
        foreach y0 [array names row_spans] {
            set y1 [expr {$y0 + $footprint_height}]
            if {abs(($y0 + $y1) / 2 - $target_y) > $reach} {
                continue
            }
            for {set x [expr {$target_x - $reach}]} {$x <= $target_x + $reach} {incr x $dbu} {
                set x0 [expr {$origin + round(($x - $footprint_width / 2 - $origin) / double($site_width)) * $site_width}]
                set x1 [expr {$x0 + $footprint_width}]
                if {![fits $x0 $y0 $inside]} {
                    continue
                }
                set area 0
                for {set i [expr {$x0 / $dbu - 1}]} {$i <= $x1 / $dbu + 1} {incr i} {
                    for {set j [expr {$y0 / $dbu - 1}]} {$j <= $y1 / $dbu + 1} {incr j} {
                        if {[info exists crowding($i,$j)]} {
                            set area [expr {$area + $crowding($i,$j)}]
                        }
                    }
                }
                set distance [expr {hypot(($x0 + $x1) / 2 - $target_x, ($y0 + $y1) / 2 - $target_y) / $dbu}]
                set score [expr {$area / double($dbu * $dbu) + 0.02 * $distance}]
                if {$score < $best_score} {
                    set best [list $x0 $y0]
                    set best_score $score
                }
            }
        }
    }
    if {$best eq ""} {
        error "no rows hold a spare island within [expr {4 * $search}] um of\
            ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}]) um"
    }
    return $best
}

# Plan an island at the free spot nearest a target: name, lower left, target and group
set islands {}
proc plan_island {name target_x target_y search {region ""}} {
    global islands block
    set inside ""
    set group ""
    if {$region ne ""} {
        set largest 0
        foreach box [$region getBoundaries] {
            set area [expr {double([$box dx]) * [$box dy]}]
            if {$area > $largest} {
                set largest $area
                set inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} {
            error "region [$region getName] has no group of its own"
        }
    }
    lassign [find_spot $target_x $target_y $inside $search] x0 y0
    lappend islands [list $name $x0 $y0 $target_x $target_y $group]
}

# Place an island beside the registers of each port group, at their median
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
foreach prefix $spare_port_prefixes {
    set found {}
    set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
    set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
    if {[llength $inputs] > 0} {
        lappend found {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells]
    }
    if {[llength $outputs] > 0} {
        lappend found {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells]
    }
    set registers [dict create]
    foreach cell $found {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp $sequential_pattern [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict set registers [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[dict size $registers] == 0} {
        error "no registers behind the ports ${prefix}*"
    }
    set x [median [lmap point [dict values $registers] {lindex $point 0}]]
    set y [median [lmap point [dict values $registers] {lindex $point 1}]]
    puts [format "flow: %d registers behind %s* ports, median at (%.1f, %.1f) um" [dict size $registers] $prefix \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    plan_island [string trimright $prefix _] $x $y $spare_search
}

# Place one island halfway up each gap between bank pairs
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp -nocase -- $bank_pair_pattern [$inst getName] -> pair]} {
        set box [$inst getBBox]
        if {![dict exists $pairs $pair]} {
            dict set pairs $pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $pairs $pair] left bottom right top
        dict set pairs $pair [list [expr {min($left, [$box xMin])}] [expr {max($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {min($top, [$box yMax])}]]
    }
}
set ordered [lsort -integer -index 1 [lmap {pair box} $pairs {list $pair [lindex $box 0]}]]
set bank_bottom [tcl::mathfunc::min {*}[lmap {pair box} $pairs {lindex $box 1}]]
set bank_top [tcl::mathfunc::max {*}[lmap {pair box} $pairs {lindex $box 3}]]
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    lassign [dict get $pairs [lindex $west 0]] left bottom edge top
    set far [lindex [dict get $pairs [lindex $east 0]] 0]
    if {$far - $edge >= $spare_gap_min * $dbu} {
        plan_island gap[lindex $west 0][lindex $east 0] [expr {($edge + $far) / 2}] [expr {($bottom + $top) / 2}] \
            $spare_search
    }
}

# Find the logic cells that no island reaches
proc uncovered {} {
    global logic_cells islands spare_plan_reach dbu footprint_width footprint_height
    set reach [expr {$spare_plan_reach * $dbu}]
    set centres [lmap island $islands {list [expr {[lindex $island 1] + $footprint_width / 2}] \
        [expr {[lindex $island 2] + $footprint_height / 2}]}]
    set left {}
    foreach cell $logic_cells {
        lassign $cell x y
        set near 0
        foreach centre $centres {
            if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend left $cell
        }
    }
    return $left
}

# Check that an island can stand centred on a point
proc placeable {x y inside} {
    global block row_pitch site_width footprint_width footprint_height
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] + (($x - $footprint_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($y - $footprint_height / 2 - [$core yMin]) / $row_pitch) * $row_pitch}]
    return [fits $x0 $y0 $inside]
}

# Find the point of a box, on a 5 um grid, where an island can stand and reach the most of the
# given cells. The cells are counted by 5 um bins first, and then one by one at the best points
# of the bin count.
proc best_point {cells box inside {margin 0.0}} {
    global spare_plan_reach dbu
    set bin [expr {5 * $dbu}]
    set reach [expr {round(($spare_plan_reach - $margin) * $dbu)}]
    array set counts {}
    foreach cell $cells {
        incr counts([expr {[lindex $cell 0] / $bin}],[expr {[lindex $cell 1] / $bin}])
    }
    set gathered [lmap key [array names counts] {
        lassign [split $key ,] i j
        list [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}] $counts($key)
    }]
    lassign $box left bottom right top
    set ranked {}
    for {set x [expr {$left + $bin / 2}]} {$x < $right} {incr x $bin} {
        for {set y [expr {$bottom + $bin / 2}]} {$y < $top} {incr y $bin} {
            if {![placeable $x $y $inside]} {
                continue
            }
            set total 0
            foreach point $gathered {
                lassign $point cell_x cell_y count
                if {hypot($cell_x - $x, $cell_y - $y) <= $reach} {
                    incr total $count
                }
            }
            if {$total > 0} {
                lappend ranked [list $x $y $total]
            }
        }
    }
    set best ""
    set best_count 0
    foreach point [lrange [lsort -integer -decreasing -index 2 $ranked] 0 9] {
        lassign $point x y
        set total 0
        foreach cell $cells {
            if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $reach} {
                incr total
            }
        }
        if {$total > $best_count} {
            set best [list $x $y]
            set best_count $total
        }
    }
    if {$best eq ""} {
        error "no place in ([join [lmap value $box {expr {$value / double($dbu)}}] {, }]) um reaches the cells left"
    }
    return [list {*}$best $best_count]
}

# Place one island in each bank pair's channel, inside its region and group, where it reaches
# the most of the cells left in the bank row and the fill band above it. The south band is left
# to the islands added below.
foreach region [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getRegions]] {
    if {![string match channel_* [$region getName]]} {
        continue
    }
    set largest ""
    foreach box [$region getBoundaries] {
        if {$largest eq "" || [$box dx] * double([$box dy]) > [$largest dx] * double([$largest dy])} {
            set largest $box
        }
    }
    set box [list [$largest xMin] [$largest yMin] [$largest xMax] [$largest yMax]]
    set above [lmap cell [uncovered] {expr {[lindex $cell 1] >= $bank_bottom ? $cell : [continue]}}]
    lassign [best_point $above $box $box] x y
    plan_island [string map {_ {}} [$region getName]] $x $y $spare_search $region
}

# Add islands where they reach the most of the remaining cells, until every logic cell is reached.
# These look for room only within 1 um. The spot found can stand that far from the grid point,
# plus half a site, so the grid points count only the cells within the reach less that distance.
set core [$block getCoreArea]
set added_search 1.0
set added_margin [expr {hypot($added_search + 0.5 * $site_width / double($dbu), $added_search)}]
set left [uncovered]
while {[llength $left] > 0} {
    if {[llength $islands] >= $spare_islands_max} {
        error "[llength $left] logic cells are still out of reach with $spare_islands_max islands"
    }
    lassign [best_point $left [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "" $added_margin] x y
    plan_island "" $x $y $added_search
    set before [llength $left]
    set left [uncovered]
    if {[llength $left] >= $before} {
        set sample [lmap cell [lrange $left 0 4] {format (%.1f,%.1f) [expr {[lindex $cell 0] / double($dbu)}] \
            [expr {[lindex $cell 1] / double($dbu)}]}]
        error "the island at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um reaches none of the $before\
            logic cells left, among them [join $sample {, }] um"
    }
}

# Move each added island in turn to the point that best reaches the cells that only it reached,
# and keep the move where it still reaches them all. An added island whose cells the others reach
# as well is dropped. Two rounds of this take out the islands that the order of the greedy choice
# left over, and the added islands are then named by their band.
for {set round 0} {$round < 2} {incr round} {
    for {set index 0} {$index < [llength $islands]} {incr index} {
        if {[lindex $islands $index 0] ne ""} {
            continue
        }
        set kept $islands
        set islands [lreplace $islands $index $index]
        set left [uncovered]
        if {[llength $left] == 0} {
            incr index -1
            continue
        }
        lassign [best_point $left [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "" $added_margin] x y
        plan_island "" $x $y $added_search
        set islands [linsert [lrange $islands 0 end-1] $index [lindex $islands end]]
        if {[llength [uncovered]] > 0} {
            set islands $kept
        }
    }
}
set added [dict create south 0 north 0 middle 0]
for {set index 0} {$index < [llength $islands]} {incr index} {
    if {[lindex $islands $index 0] eq ""} {
        set y [expr {[lindex $islands $index 2] + $footprint_height / 2}]
        set band [expr {$y < $bank_bottom ? "south" : $y > $bank_top ? "north" : "middle"}]
        dict incr added $band
        lset islands $index 0 $band[dict get $added $band]
    }
}

# Create each island's cells, tie their inputs and keep repair off them. A dont_touch instance
# refuses any change to its pins (ODB-0369, ODB-0370), such as the clock tree builder makes on
# the flops that it reaches, so the spare flops are left out of it and locked in place after
# legalization instead.
set spare_count 0
set spare_area 0
foreach island $islands {
    lassign $island name x0 y0 target_x target_y group
    set cells {}
    foreach {master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block $master ${spare_prefix}${name}_[llength $cells]]
        }
    }
    # Name each tie's net apart from the tie, because a Verilog netlist keeps nets and instances
    # in one name space
    set ties {}
    set nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
        set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${name}_tie_$index]
        set net [odb::dbNet_create $block ${spare_prefix}${name}_low_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend ties $tie
        lappend nets $net
    }
    set loads 0
    foreach cell $cells {
        set master [$cell getMaster]
        foreach pin [input_pins $master] {
            [$cell findITerm $pin] connect [lindex $nets [expr {$loads / $spare_tie_fanout}]]
            incr loads
        }
        if {![regexp $sequential_pattern [$master getName]]} {
            $cell setDoNotTouch 1
        }
    }
    foreach tie $ties net $nets {
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
    }

    # Stand the cells in the island's rows, widest first, each in the row with the most room
    set members [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} \
        [concat $cells $ties]]
    set filled [lrepeat $spare_rows 0]
    foreach inst $members {
        set row [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
        set y [expr {$y0 + $row * $row_pitch}]
        $inst setOrient [lindex $row_spans($y) 0 2]
        $inst setLocation [expr {$x0 + [lindex $filled $row]}] $y
        $inst setPlacementStatus PLACED
        lset filled $row [expr {[lindex $filled $row] + [[$inst getMaster] getWidth]}]
        if {$group ne ""} {
            $group addInst $inst
        }
        incr spare_count
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    puts [format "flow: spare island %s at (%.2f, %.2f) um, %.1f um from its target, %d cells%s" $name \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {hypot($x0 + $footprint_width / 2 - $target_x, $y0 + $footprint_height / 2 - $target_y) / $dbu}] \
        [llength $members] [expr {$group ne "" ? " in group [$group getName]" : ""}]]
}
puts [format "flow: %d spare cells in %d islands, %.2f um2" $spare_count [llength $islands] \
    [expr {$spare_area / ($dbu * $dbu)}]]
