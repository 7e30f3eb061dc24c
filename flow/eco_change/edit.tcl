# Edits of a functional ECO on the routed database

# Record every cell's master, place and status
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# Record the pins of every net but the supplies
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Names of the nets whose pins differ between two records
proc changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Names as synthesis wrote them, without the escapes that the database adds
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
    return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Net of an input port, behind the buffers that the layout put at the port
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the database has no port $name"
    }
    set net [$bterm getNet]
    while {1} {
        set loads [load_iterms $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            break
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Database net of a source of the cone: a new net, a start cell's output pin or an input port
proc source_net {source new_nets} {
    lassign $source kind value
    set block [ord::get_db_block]
    switch -- $kind {
        net {
            return [dict get $new_nets $value]
        }
        pin {
            lassign $value name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "the database has no cell $name, which drives a boundary net of the cone"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$name/$pin drives no net in the database"
            }
            return $net
        }
        port {
            return [port_net $value]
        }
        default {
            error "a source of kind $kind is not handled"
        }
    }
}

# Does a net feed only the given pins and ports, directly or through buffers that are not dead
proc feeds_only {net pins dead} {
    foreach bterm [$net getBTerms] {
        if {"port:[plain_name [$bterm getName]]" ni $pins} {
            return 0
        }
    }
    foreach iterm [load_iterms $net] {
        if {[pin_name $iterm] in $pins} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [plain_name [$inst getName]] ni $dead &&
            [feeds_only [[$inst findITerm Y] getNet] $pins $dead]} {
            continue
        }
        return 0
    }
    return 1
}

# The pin or port to connect to a changed input's new source: the input itself, or the input
# of the buffers that the layout put in front of it, as long as they carry nothing else
proc sink_head {term pins dead} {
    set head $term
    while {1} {
        set net [$head getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] || [plain_name [$inst getName]] in $dead || ![feeds_only $net $pins $dead]} {
            break
        }
        set head [$inst findITerm A]
    }
    return $head
}

# Can a cell be swept when its outputs have no loads
proc sweepable {inst} {
    global sequential_pattern clock_gate_pattern tie_pattern fill_pattern
    set master [$inst getMaster]
    set name [$master getName]
    return [expr {![$master isBlock] && ![regexp $sequential_pattern $name] && ![regexp $clock_gate_pattern $name] &&
        ![regexp $tie_pattern $name] && ![regexp $fill_pattern $name]}]
}

# Remove the cells that drive nothing any more, starting from the nets that lost loads, and
# return their names and masters
proc sweep_dead {names} {
    set block [ord::get_db_block]
    set removed {}
    while {[llength $names] > 0} {
        set name [lindex $names 0]
        set names [lrange $names 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [load_iterms $net]] > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {![sweepable $inst]} {
            continue
        }
        set outputs {}
        set inputs {}
        set busy 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[llength [load_iterms $other]] > 0 || [llength [$other getBTerms]] > 0} {
                    set busy 1
                }
                lappend outputs $other
            } else {
                lappend inputs [$other getName]
            }
        }
        if {$busy} {
            continue
        }
        lappend removed [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach other $outputs {
            odb::dbNet_destroy $other
        }
        lappend names {*}$inputs
    }
    return $removed
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Aim each new cell at the mean of the cells that it connects to: the driver of each input
# and the loads of each output. New cells follow each other over a few rounds.
proc new_cell_targets {names} {
    set block [ord::get_db_block]
    set targets [dict create]
    set anchors [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        set fixed {}
        set moving {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set others [load_iterms $net]
            } else {
                set driver [driver_iterm $net]
                set others [expr {$driver eq "" ? {} : [list $driver]}]
                if {$driver eq "" && [llength [$net getBTerms]] > 0} {
                    set pin [[lindex [$net getBTerms] 0] getBBox]
                    lappend fixed [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
                }
            }
            foreach other $others {
                set owner [[$other getInst] getName]
                if {$owner in $names} {
                    lappend moving $owner
                } else {
                    lappend fixed [inst_center [$other getInst]]
                }
            }
        }
        dict set anchors $name [list $fixed $moving]
    }
    foreach round {0 1 2 3 4 5 6 7 8 9} {
        set next [dict create]
        foreach name $names {
            lassign [dict get $anchors $name] fixed moving
            set points $fixed
            foreach other $moving {
                if {[dict exists $targets $other]} {
                    lappend points [dict get $targets $other]
                }
            }
            if {[llength $points] == 0} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set next $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
        }
        set targets $next
    }
    return $targets
}

# Put the new cells on their targets, to be legalized
proc place_at_targets {targets} {
    set block [ord::get_db_block]
    dict for {name target} $targets {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        lassign $target x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Legalize with every other cell locked, and put their statuses back
proc legalize_new {names} {
    set block [ord::get_db_block]
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $names} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Cells that moved or changed master since a snapshot, of those still there, fill aside
proc moved_cells {before} {
    global fill_pattern
    set block [ord::get_db_block]
    set moved {}
    set resized {}
    dict for {name record} $before {
        lassign $record master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [regexp $fill_pattern $master]} {
            continue
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
    }
    return [list $moved $resized]
}

# Count the violations in a detailed router's report, which stays empty when the route is clean
proc route_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no report $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[string trim $text] eq ""} {
        return 0
    }
    return [expr {max(1, [regexp -all -nocase -line {^\s*violation type} $text])}]
}

# Ends below zero slack in the current mode, as a dict of {check corner pin} to slack in ps
proc failing_ends {} {
    global timing_corners
    set ends [dict create]
    foreach corner $timing_corners {
        foreach {check delay} {setup max hold min} {
            foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
                    -endpoint_path_count 1] {
                set pin [get_full_name [get_property $path endpoint]]
                dict set ends [list $check $corner $pin] [get_property $path slack]
            }
        }
    }
    return $ends
}

proc write_ends {ends file} {
    set handle [open $file w]
    dict for {key slack} $ends {
        lassign $key check corner pin
        puts $handle [format "%s %s %.1f %s" $check $corner $slack $pin]
    }
    close $handle
}

proc read_ends {file} {
    set ends [dict create]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 4} {
            lassign $line check corner slack pin
            dict set ends [list $check $corner $pin] $slack
        }
    }
    close $handle
    return $ends
}

# Ends that fail now and passed before, or fail by a picosecond more than before
proc broken_ends {before after} {
    set broken [dict create]
    dict for {key slack} $after {
        if {![dict exists $before $key] || $slack < [dict get $before $key] - 1.0} {
            dict set broken $key $slack
        }
    }
    return $broken
}

# Take out the fill, open an incremental route and record the cells and net pins
proc open_round {} {
    global round_cells round_pins
    remove_fillers
    set round_cells [cell_snapshot]
    set round_pins [net_pins]
    global_route -start_incremental
}

# Legalize the cells that the round added with every other cell locked, fill the rows again
# and route the nets whose pins changed
proc close_round {round} {
    global round_cells round_pins filler_cells report_dir signal_layer_min signal_layer_max eco_name
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $round_cells [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    legalize_new $added
    lassign [moved_cells $round_cells] moved resized
    if {[llength $moved] > 0} {
        error "legalization moved [llength $moved] cells that were there before, first [lindex $moved 0]"
    }
    filler_placement $filler_cells
    global_connect
    check_placement
    puts "flow: round $round added [llength $added] cells and resized [llength $resized]"

    # Route the nets whose pins changed
    set changed [changed_nets $round_pins [net_pins]]
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: round $round routes [llength $changed] nets whose pins changed"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_${eco_name}.rpt
    detailed_route -output_drc $report_dir/${eco_name}_${round}_drc.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max
    set violations [route_violations $report_dir/${eco_name}_${round}_drc.rpt]
    if {$violations > 0} {
        error "the router left $violations violations in round $round, listed in $report_dir/${eco_name}_${round}_drc.rpt"
    }
    set antennas [check_antennas -report_file $report_dir/${eco_name}_${round}_antennas.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations after round $round, listed in $report_dir/${eco_name}_${round}_antennas.rpt"
    }
    puts "flow: round $round routed with no violation and no antenna violation"

    # Fill again behind the router and join the supplies
    set before [llength [$block getInsts]]
    filler_placement $filler_cells
    global_connect
    puts "flow: [expr {[llength [$block getInsts]] - $before}] fill cells added after routing"
}

# Pad each broken hold end with one delay cell, the smallest that mends it. An end that the
# largest delay cell leaves failing stops the stage, since a chain of them would break setup.
proc pad_hold_ends {broken label} {
    global hold_cells
    set block [ord::get_db_block]
    set pins {}
    dict for {key slack} $broken {
        lassign $key check corner pin
        if {$check eq "hold" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] \
            -buffer_name ${label}_hold -net_name ${label}_hold]
        set inst [$block findInst [get_full_name $cell]]
        foreach master [lrange $hold_cells 1 end] {
            if {[hold_slack $pin] >= $::eco_hold_margin} {
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        set slack [hold_slack $pin]
        if {$slack < $::eco_hold_margin} {
            error [format "hold at %s stays at %.1f ps behind a %s" $pin $slack [[$inst getMaster] getName]]
        }
        puts [format "flow: %s padded by %s, hold slack %.1f ps" $pin [[$inst getMaster] getName] $slack]
    }
    return [llength $pins]
}

proc hold_slack {pin} {
    return [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1] 0] slack]
}

# Mend the ends that the change broke in the current mode: setup by sizing the added cells, with
# every cell of the start layout held, and hold by one delay cell at each end
proc repair_broken {broken label} {
    global start_cells
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    set setup 0
    dict for {key slack} $broken {
        if {[lindex $key 0] eq "setup"} {
            set setup 1
        }
    }
    if {$setup} {
        set held {}
        foreach inst [$block getInsts] {
            if {[dict exists $start_cells [$inst getName]]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
        repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffering -skip_buffer_removal -skip_last_gasp \
            -skip_gate_cloning -skip_pin_swap
        foreach inst $held {
            $inst setDoNotTouch 0
        }
    }
    set padded [pad_hold_ends $broken $label]
    puts "flow: $label added [expr {[llength [$block getInsts]] - $before}] cells, $padded of them delay cells at hold ends"
}

# Mend the ends of the current mode that fail now and passed before the change, in a round of
# their own, and stop on any that the repair leaves
proc mend_broken_ends {before label} {
    global report_dir eco_name
    set broken [broken_ends $before [failing_ends]]
    puts "flow: [dict size $broken] ends fail in $label that passed before the change"
    if {[dict size $broken] == 0} {
        return
    }
    open_round
    repair_broken $broken ${eco_name}_$label
    close_round $label
    extract_for_timing
    report_stage_timing ${eco_name}_${label}_repaired
    set broken [broken_ends $before [failing_ends]]
    if {[dict size $broken] > 0} {
        write_ends $broken $report_dir/${eco_name}_${label}_unmended.txt
        error "[dict size $broken] ends still fail in $label after the repair, listed in $report_dir/${eco_name}_${label}_unmended.txt"
    }
}
