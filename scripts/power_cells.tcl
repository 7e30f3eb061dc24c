# Cell facts for the power run's classes

# Write one line a cell: name, master, clock on an output, sequential, clock gate, and its role
# at the macros (sram_gate, sram_tap, sram_hold or none)
proc write_power_cells {file hold_prefix macro_clock_pin gate_clock_pin} {
    set roles {}

    # Mark the clock gate that drives each macro's clock and the cell that drives that gate
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [$inst findITerm $macro_clock_pin]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set gate [power_cell_driver [$pin getNet]]
        if {$gate eq "" || [$gate findITerm $gate_clock_pin] eq "NULL"} {
            continue
        }
        dict set roles [power_cell_name $gate] sram_gate
        set net [[$gate findITerm $gate_clock_pin] getNet]
        set tap [power_cell_driver $net]
        # Count the tap only where it drives nothing but the gate, as the clock tree stage builds it
        if {$tap ne "" && [llength [$net getITerms]] == 2} {
            dict set roles [power_cell_name $tap] sram_tap
        }
    }

    # Walk back from every macro input but the clock through its chain of hold buffers
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $macro_clock_pin || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            while 1 {
                set driver [power_cell_driver $net]
                if {$driver eq "" || ![string match $hold_prefix* [$driver getName]]} {
                    break
                }
                dict set roles [power_cell_name $driver] sram_hold
                set net [[$driver findITerm A] getNet]
            }
        }
    }

    set out [open $file w]
    foreach inst [get_cells *] {
        set clock 0
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
                set clock 1
            }
        }
        set name [string map {\\ {}} [get_full_name $inst]]
        set role none
        if {[dict exists $roles $name]} {
            set role [dict get $roles $name]
        }
        puts $out [join [list $name [get_property $inst ref_name] $clock [get_property $inst is_sequential] \
            [get_property $inst is_clock_gate] $role] "\t"]
    }
    close $out
}

proc power_cell_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The database keeps the escapes of a name, the timer drops them
proc power_cell_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}
