# Hold repair of the late-repaired inputs

# Repair hold on the late-repaired inputs alone, to their own margin, with the one cell that
# the fill window chose. Hold repair picks its own cell from those it may use, so every other
# cell is barred while it runs.
proc repair_port_hold {} {
    global port_hold_cell port_hold_margin dont_use_cells
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    hold_port_input_buffers 1
    set_dont_use [get_lib_cells *]
    unset_dont_use [get_lib_cells $port_hold_cell]
    repair_hold_misses $port_hold_margin
    unset_dont_use [get_lib_cells *]
    set_dont_use [get_lib_cells $dont_use_cells]
    hold_port_input_buffers 0
    puts [format "flow: %d %s cells added for hold on the late-repaired inputs, to %.1f ps" \
        [expr {[llength [$block getInsts]] - $before}] $port_hold_cell $port_hold_margin]
}

# Hold the input buffers of the late-repaired inputs at their size, so that hold repair adds
# buffers behind them instead of turning them into delay cells that drive both entries
proc hold_port_input_buffers {hold} {
    global late_hold_inputs
    set block [ord::get_db_block]
    set buffers {}
    foreach port [get_ports $late_hold_inputs -filter "direction == input"] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            lappend buffers [[$iterm getInst] getName]
        }
    }
    if {$hold} {
        set_dont_touch [get_cells $buffers]
    } else {
        unset_dont_touch [get_cells $buffers]
    }
    return [llength $buffers]
}

# Worst slack of the paths that end at a pin, hold or setup, over the corners
proc end_slack {pin delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Trim the late-repaired inputs' ends whose hold is under the trim margin on extracted wires. The
# single-load cell that drives such an end takes the variant of its function, in drive and
# threshold voltage, that leaves the most of the lesser of its hold over the margin and its setup
# over the floor. This steps finer than a delay cell.
proc trim_port_hold {} {
    global late_hold_inputs port_trim_margin port_trim_setup
    set ends {}
    foreach path [find_timing_paths -from [get_ports $late_hold_inputs -filter "direction == input"] -path_delay min \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_property $path slack] < $port_trim_margin} {
            lappend ends [get_property $path endpoint]
        }
    }
    set trimmed 0
    foreach pin $ends {
        set name [get_full_name $pin]
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $loads] != 1} {
            puts "flow: $name kept, its driver has more than one load"
            continue
        }
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive flavor]} {
            puts "flow: $name kept, its driver $master has no variants"
            continue
        }
        set before [list [end_slack $pin min] [end_slack $pin max]]
        set best $master
        set best_score [expr {min([lindex $before 0] - $port_trim_margin, [lindex $before 1] - $port_trim_setup)}]
        foreach candidate [get_lib_cells *${base}x*_ASAP7_75t_*] {
            set variant [get_name $candidate]
            if {![regexp "^${base}x(p?\[0-9\]+f?)_ASAP7_75t_(R|L|SL)\$" $variant]} {
                continue
            }
            replace_cell $cell $variant
            set hold [end_slack $pin min]
            set setup [end_slack $pin max]
            set score [expr {min($hold - $port_trim_margin, $setup - $port_trim_setup)}]
            if {$score > $best_score} {
                set best $variant
                set best_score $score
            }
        }
        replace_cell $cell $best
        puts [format "flow: %s hold %.1f setup %.1f ps, %s %s to %s, now hold %.1f setup %.1f ps" $name {*}$before \
            [get_full_name $cell] $master $best [end_slack $pin min] [end_slack $pin max]]
        if {$best ne $master} {
            incr trimmed
        }
    }
    return $trimmed
}
