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
