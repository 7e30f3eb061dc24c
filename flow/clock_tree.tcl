# Clock tree report by branch

# Late arrival of a clock's rising edge at a pin at one corner, in ps
proc late_clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \[-0-9.e\]+:(\[-0-9.e\]+)" $text -> late]} {
        error "no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    return $late
}

# Clock pins of a clock's registers, SRAMs left out, as clock_arrivals takes them
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no registers on $clock"
    }
    return $pins
}

# Count, least, mean and largest of a list of values
proc value_figures {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Read the port branches from the tree stage's settings in an interpreter of their own. Read
# here, they would replace this stage's corners and repair margins with the tree stage's.
proc tree_stage_branches {} {
    set settings [interp create]
    $settings eval [list source $::env(FLOW_DIR)/read_settings.tcl]
    $settings eval [list read_settings cts $::env(FLOW_SETTINGS)]
    set branches [$settings eval {set port_branches}]
    set early_ports [$settings eval {set port_early_gates}]
    interp delete $settings
    return [list $branches $early_ports]
}

# Advance of a branch at a corner from its setting, which gives one value for every corner or a
# value for each corner it names, or "none"
proc branch_advance {setting corner} {
    if {[llength $setting] == 1} {
        return [format %.1f $setting]
    }
    if {[dict exists $setting $corner]} {
        return [format %.1f [dict get $setting $corner]]
    }
    return none
}

# Write the register clock pins of each clock outside the port branches, and the registers of
# every port branch against the core_clk register mean, at every corner. The branches are found
# as the tree stage builds them: one for each group of a port's clock gates, with the registers
# below the gates, and one for the port's own registers.
proc report_clock_branches {file} {
    global reference_clock timing_corners
    lassign [tree_stage_branches] port_branches early_ports

    # Collect the branches with their pins, advance and kind of advance
    set branches {}
    foreach {port groups registers gate_advance register_advance} $port_branches {
        set index 0
        foreach group $groups {
            set pins {}
            foreach gate [port_instances $group] {
                lappend pins {*}[registers_below $gate]
            }
            set kind [expr {$port in $early_ports ? "least" : "aim"}]
            lappend branches [list ${port}_gates_$index $pins $gate_advance $kind]
            incr index
        }
        set pins [lmap inst [port_instances $registers] {get_pins [$inst getName]/CLK}]
        lappend branches [list ${port}_registers $pins $register_advance aim]
    }

    # Mark every branch pin once, and stop on one outside the reference clock's registers
    set registers [dict create]
    foreach clock {core_clk cfg_clk} {
        dict set registers $clock [register_clock_pins $clock]
    }
    set reference_names [dict create]
    foreach pin [dict get $registers $reference_clock] {
        dict set reference_names [get_full_name $pin] 1
    }
    set in_branch [dict create]
    foreach branch $branches {
        lassign $branch name pins
        if {[llength $pins] == 0} {
            error "port branch $name has no registers"
        }
        foreach pin $pins {
            set pin_name [get_full_name $pin]
            if {[dict exists $in_branch $pin_name]} {
                error "$pin_name is in port branches [dict get $in_branch $pin_name] and $name"
            }
            if {![dict exists $reference_names $pin_name]} {
                error "$pin_name of port branch $name is no $reference_clock register"
            }
            dict set in_branch $pin_name $name
        }
    }

    # Give each clock's figures, all registers and those outside the branches, then each branch's
    # offsets from the register mean, at every corner
    set lines [list "# Written by report_clock_branches in the final stage" \
        "# Late clock arrival at the register clock pins, SRAMs left out, in ps, on extracted wires" \
        "# Port branch registers are given against the $reference_clock register mean (all) of each corner"]
    foreach corner $timing_corners {
        set arrivals [dict create]
        foreach clock {core_clk cfg_clk} {
            set outside {}
            set every {}
            foreach pin [dict get $registers $clock] {
                set arrival [late_clock_arrival $pin $clock $corner]
                dict set arrivals [get_full_name $pin] $arrival
                lappend every $arrival
                if {![dict exists $in_branch [get_full_name $pin]]} {
                    lappend outside $arrival
                }
            }
            foreach {set values} [list all $every outside $outside] {
                lassign [value_figures $values] count low mean high
                if {$clock eq $reference_clock && $set eq "all"} {
                    set reference_mean $mean
                }
                lappend lines [format "clock %s %s %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $clock $corner \
                    $set $count $low $mean $high]
            }
        }
        foreach branch $branches {
            lassign $branch name pins setting kind
            set offsets [lmap pin $pins {expr {[dict get $arrivals [get_full_name $pin]] - $reference_mean}}]
            lassign [value_figures $offsets] count low mean high
            lappend lines [format "branch %s %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f advance_ps %s kind %s" \
                $name $corner $count $low $mean $high [branch_advance $setting $corner] $kind]
        }
    }

    # Write the report whole, so that a fault on the way leaves no part of it
    set report [open $file w]
    foreach line $lines {
        puts $report $line
        if {![string match #* $line]} {
            puts "flow: $line"
        }
    }
    close $report
}
