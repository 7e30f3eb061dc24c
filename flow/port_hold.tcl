# Hold repair of the late-repaired inputs

# Registers of the units that take the late-repaired inputs, each with its timed data pin
proc late_hold_registers {} {
    global late_hold_units
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach unit $late_hold_units {
            if {[string first $unit. $name] == 0} {
                dict set found $name [get_pins $name/D]
            }
        }
    }
    if {[dict size $found] == 0} {
        error "no register in the units $late_hold_units"
    }
    return $found
}

# Aim the hold repair at the inputs' own margin on their registers, by lowering the hold
# uncertainty at the registers' clock pins by the difference from the stage's margin. A delay cell
# on these inputs costs about twice its hold gain at FF in setup at SS.
proc narrow_port_hold_margin {stage_margin} {
    global port_hold_margin
    set registers [late_hold_registers]
    set clock_pins [lmap name [dict keys $registers] {get_pins $name/CLK}]
    set probe [lindex [dict values $registers] 0]
    set cut [expr {$stage_margin - $port_hold_margin}]
    unset_clock_uncertainty -hold $clock_pins
    set slack [get_property $probe slack_min]
    set_clock_uncertainty -hold 0 $clock_pins
    set uncertainty [expr {[get_property $probe slack_min] - $slack}]
    if {$uncertainty - $cut < -0.01} {
        error [format "the hold uncertainty of %.1f ps leaves no room for a cut of %.1f ps" $uncertainty $cut]
    }
    set_clock_uncertainty -hold [expr {max(0.0, $uncertainty - $cut)}] $clock_pins
    puts [format "flow: %d registers of the late-repaired inputs repaired to %.1f ps of hold, their clock pins' uncertainty lowered from %.1f to %.1f ps" \
        [llength $clock_pins] $port_hold_margin $uncertainty [expr {$uncertainty - $cut}]]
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
