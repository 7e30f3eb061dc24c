# Port branches aimed again on extracted wires

# Tree cells of the tree stage's settings, read apart as the clock tree report reads the branches
proc tree_stage_buffers {} {
    set settings [interp create]
    $settings eval [list source $::env(FLOW_DIR)/read_settings.tcl]
    $settings eval [list read_settings cts $::env(FLOW_SETTINGS)]
    set buffers [$settings eval {set clock_buffers}]
    interp delete $settings
    return $buffers
}

# Branches of the port settings with their buffer, measured registers and advance setting
proc port_branch_list {} {
    lassign [tree_stage_branches] port_branches early_ports
    set branches {}
    foreach {port groups registers gate_advance register_advance} $port_branches {
        set index 0
        foreach group $groups {
            set pins {}
            foreach gate [port_instances $group] {
                lappend pins {*}[registers_below $gate]
            }
            lappend branches [list ${port}_gates_$index $pins $gate_advance]
            incr index
        }
        set pins [lmap inst [port_instances $registers] {get_pins [$inst getName]/CLK}]
        lappend branches [list ${port}_registers $pins $register_advance]
    }
    return $branches
}

# Register mean of the reference clock at each corner, late arrivals as the clock tree report
# takes them
proc port_aim_means {} {
    global reference_clock timing_corners
    set pins [register_clock_pins $reference_clock]
    set means [dict create]
    foreach corner $timing_corners {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [late_clock_arrival $pin $reference_clock $corner]}]
        }
        dict set means $corner [expr {$total / [llength $pins]}]
    }
    return $means
}

# Error of a branch's latest register against its advance at each corner that has one, in ps,
# positive when late
proc port_aim_errors {pins setting means} {
    global reference_clock
    set errors [dict create]
    dict for {corner mean} $means {
        set advance [branch_advance $setting $corner]
        if {$advance eq "none"} {
            continue
        }
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {late_clock_arrival $pin $reference_clock $corner}]]
        dict set errors $corner [expr {$latest - $mean + $advance}]
    }
    return $errors
}

# Largest error of a branch over the corners
proc port_aim_miss {errors} {
    return [tcl::mathfunc::max 0.0 {*}[lmap {corner error} $errors {expr {abs($error)}}]]
}

# Delay each branch that runs ahead of its advance by more than the tolerance at some corner, by a
# buffer at the input of its branch buffer of the tree cell that brings it nearest its advance, or
# resize the one that an earlier pass put there. At the input the buffer leaves the branch's long
# routed net to its sinks as extracted, so the estimates time only the short net it adds. Returns
# the count of branches changed.
proc aim_port_branches {tolerance} {
    set clock_buffers [tree_stage_buffers]
    set block [ord::get_db_block]
    set means [port_aim_means]
    set changed 0
    foreach branch [port_branch_list] {
        lassign $branch name pins setting
        set errors [port_aim_errors $pins $setting $means]
        set miss [port_aim_miss $errors]
        if {$miss <= $tolerance || [tcl::mathfunc::min {*}[dict values $errors]] > -$tolerance} {
            continue
        }
        set delay "NULL"
        foreach inst [$block getInsts] {
            if {[string match port_delay_${name}* [$inst getName]]} {
                set delay $inst
            }
        }
        set inserted 0
        if {$delay eq "NULL"} {
            set buffer [$block findInst port_clock_$name]
            if {$buffer eq "NULL"} {
                error "no branch buffer port_clock_$name"
            }
            set inserted_name [get_full_name [insert_buffer -buffer_cell [lindex $clock_buffers 0] \
                -load_pins [get_pins port_clock_$name/A] -buffer_name port_delay_$name -net_name port_delay_$name]]
            set delay [$block findInst $inserted_name]
            [[$delay findITerm Y] getNet] setSigType CLOCK
            set inserted 1
        }
        set master [[$delay getMaster] getName]
        set best ""
        set best_miss $miss
        foreach candidate $clock_buffers {
            replace_cell [get_cells [$delay getName]] $candidate
            set candidate_miss [port_aim_miss [port_aim_errors $pins $setting $means]]
            if {$candidate_miss < $best_miss} {
                set best $candidate
                set best_miss $candidate_miss
            }
        }
        if {$best eq "" && $inserted} {
            remove_buffers {*}[list [$delay getName]]
            puts [format "flow: port branch %s kept, %.1f ps off its advance, no delay buffer brings it nearer" $name $miss]
            continue
        }
        if {$best eq ""} {
            set best $master
        }
        replace_cell [get_cells [$delay getName]] $best
        puts [format "flow: port branch %s %.1f ps off its advance, delayed through %s to %.1f ps on estimates" $name $miss \
            $best $best_miss]
        incr changed
    }
    return $changed
}

# Report each branch's error against its advance at every corner
proc report_port_aim {} {
    set means [port_aim_means]
    foreach branch [port_branch_list] {
        lassign $branch name pins setting
        set errors [port_aim_errors $pins $setting $means]
        puts "flow: port branch $name against its advance: [join [dict values [dict map {corner error} $errors \
            {format "%s %+.1f" $corner $error}]] {, }] ps"
    }
}

# Count the branches that run ahead of their advance by more than the tolerance
proc port_branches_off {tolerance} {
    set means [port_aim_means]
    set off 0
    foreach branch [port_branch_list] {
        lassign $branch name pins setting
        set errors [port_aim_errors $pins $setting $means]
        if {[port_aim_miss $errors] > $tolerance && [tcl::mathfunc::min {*}[dict values $errors]] < -$tolerance} {
            incr off
        }
    }
    return $off
}
