# SRAM clock gate places

set gate_clock_pin CLK
set macro_clock_pin clk

proc gate_net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Measure the gap between two boxes, Manhattan, zero where they touch
proc box_gap {inner outer} {
    set dx [expr {max(0, [$outer xMin] - [$inner xMax], [$inner xMin] - [$outer xMax])}]
    set dy [expr {max(0, [$outer yMin] - [$inner yMax], [$inner yMin] - [$outer yMax])}]
    return [microns [expr {$dx + $dy}]]
}

proc sram_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Append one row per SRAM to a table: the gate's cell, centre, distance from the macro's clock
# pin (centres) and from its edge (boxes), status, group, and the buffer that hangs it on its tap
proc write_gate_places {stage table} {
    global gate_clock_pin macro_clock_pin
    set handle [open $table a]
    set count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_macros]] {
        set pin [$inst findITerm $macro_clock_pin]
        set gate [gate_net_driver [$pin getNet]]
        if {$gate eq ""} {
            puts $handle [format "%-12s %-48s none" $stage [$inst getName]]
            puts "$stage: [$inst getName] has no clock gate"
            continue
        }
        lassign [box_centre [$pin getBBox]] pin_x pin_y
        set box [$gate getBBox]
        lassign [box_centre $box] gate_x gate_y
        set pin_distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
        set edge_distance [box_gap $box [$inst getBBox]]
        set group [expr {[$gate getGroup] eq "NULL" ? "-" : [[$gate getGroup] getName]}]
        set buffer [gate_net_driver [[$gate findITerm $gate_clock_pin] getNet]]
        if {$buffer eq "" || ![string match sram_clock* [$buffer getName]]} {
            set buffer_place -
        } else {
            set buffer_place [format "%s(%.2f,%.2f)" [$buffer getName] {*}[box_centre [$buffer getBBox]]]
        }
        puts $handle [format "%-12s %-48s %-18s %8.3f %8.3f %6.2f %6.2f %-7s %-10s %s" $stage [$inst getName] \
            [[$gate getMaster] getName] $gate_x $gate_y $pin_distance $edge_distance \
            [$gate getPlacementStatus] $group $buffer_place]
        incr count
    }
    close $handle
    puts "$stage: $count SRAM clock gates written to $table"
}

# Append the cells whose boxes come within a margin of each gate's box, to show what shares its spot
proc write_gate_neighbours {stage table margin} {
    global macro_clock_pin
    set reach [expr {round($margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set handle [open $table a]
    foreach inst [sram_macros] {
        set gate [gate_net_driver [[$inst findITerm $macro_clock_pin] getNet]]
        if {$gate eq ""} {
            continue
        }
        set box [$gate getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        foreach other [[ord::get_db_block] getInsts] {
            if {$other eq $gate || [[$other getMaster] isBlock] || ![$other isPlaced]} {
                continue
            }
            set near [$other getBBox]
            if {[$near xMax] <= $x0 || [$near xMin] >= $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1} {
                continue
            }
            set group [expr {[$other getGroup] eq "NULL" ? "-" : [[$other getGroup] getName]}]
            puts $handle [format "%-12s %-34s %-44s %-22s %8.3f %8.3f %-7s %s" $stage [$gate getName] [$other getName] \
                [[$other getMaster] getName] {*}[box_centre $near] [$other getPlacementStatus] $group]
        }
    }
    close $handle
}

# Run on its own, read the database GATE_DB and append its rows to the table GATE_TABLE
if {[info exists ::env(GATE_DB)]} {
    read_db $::env(GATE_DB)
    write_gate_places $::env(GATE_STAGE) $::env(GATE_TABLE)
}

# Append each gate's enable: its setup slack in the session's timing and the place of its driver
proc write_gate_enables {stage table} {
    global macro_clock_pin
    set handle [open $table a]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_macros]] {
        set gate [gate_net_driver [[$inst findITerm $macro_clock_pin] getNet]]
        if {$gate eq ""} {
            continue
        }
        set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
        set driver [gate_net_driver [[$gate findITerm ENA] getNet]]
        set driver_place [format "%s %s (%.2f, %.2f)" [$driver getName] [[$driver getMaster] getName] \
            {*}[box_centre [$driver getBBox]]]
        puts $handle [format "%-12s %-48s gate (%.2f, %.2f) enable slack %.1f ps, driver %s" $stage [$inst getName] \
            {*}[box_centre [$gate getBBox]] $slack $driver_place]
    }
    close $handle
}

# Keep the place of every placed cell, by name
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced]} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }
    return $places
}

# Append every cell that stands elsewhere than in a kept set of places, and count them
proc write_moved_cells {stage table before} {
    set handle [open $table a]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
            continue
        }
        lassign [dict get $before $name] x0 y0
        lassign [$inst getLocation] x1 y1
        puts $handle [format "%-12s %-60s %-24s %8.3f %8.3f -> %8.3f %8.3f %6.2f" $stage $name [[$inst getMaster] getName] \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1] [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
        incr moved
    }
    close $handle
    puts "$stage: $moved cells moved"
}
