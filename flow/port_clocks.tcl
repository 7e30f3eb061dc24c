# Port clock branches

# Find instances by base name, which the netlist follows with a register's bit and kind or a
# module's cell
proc port_instances {bases} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach base $bases {
            if {$name eq $base || ([string first $base $name] == 0 && [string index $name [string length $base]] in {[ $ .})} {
                lappend found $inst
                break
            }
        }
    }
    if {[llength $found] < [llength $bases]} {
        error "found [llength $found] instances for the [llength $bases] names $bases"
    }
    return $found
}

# Clock pins of the registers that a clock gate drives, through the buffers below it
proc registers_below {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Midway between the early and late arrival of the reference clock's rising edge at a pin, in ps
proc port_arrival {pin corner} {
    global reference_clock
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($reference_clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising $reference_clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean of the arrivals at a list of pins at a corner
proc port_mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [port_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Least, mean and largest arrival of pins against the register mean at each corner
proc port_offsets {pins means} {
    set figures [dict create]
    dict for {corner mean} $means {
        set offsets [lsort -real [lmap pin $pins {expr {[port_arrival $pin $corner] - $mean}}]]
        set total [tcl::mathop::+ 0.0 {*}$offsets]
        dict set figures $corner [list [lindex $offsets 0] [expr {$total / [llength $offsets]}] [lindex $offsets end]]
    }
    return $figures
}

# Register mean of the reference clock at each corner
proc port_means {} {
    global reference_clock timing_corners
    set means [dict create]
    foreach corner $timing_corners {
        dict set means $corner [mean_clock_arrival $reference_clock $corner]
    }
    return $means
}

# Tree nets of the reference clock, each with its driver's arrival at every corner and place
proc port_taps {} {
    global reference_clock timing_corners
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_*_$reference_clock [$inst getName]]} {
            continue
        }
        set output [get_pins [$inst getName]/Y]
        set arrivals [dict create]
        foreach corner $timing_corners {
            dict set arrivals $corner [port_arrival $output $corner]
        }
        set box [$inst getBBox]
        lappend taps [list [[$inst findITerm Y] getNet] $arrivals [$box xMin] [$box yMin]]
    }
    return $taps
}

# Cells of the clock path from the root to a register's clock pin, root first
proc clock_path_cells {pin} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set cells [linsert $cells 0 $driver]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Rank the taps within reach by how near they are predicted to bring the sinks to the target at
# every corner. The branch buffer stands at the tap, so the delay from the tap to the sinks is the
# buffer's own at each corner and that of the wire, which grows with the square of its length and
# not with the corner.
proc rank_port_taps {taps x y buffer below targets} {
    global port_tap_reach port_wire_rc
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrivals tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > $port_tap_reach} {
            continue
        }
        set error 0.0
        dict for {corner target} $targets {
            set predicted [expr {[dict get $arrivals $corner] + [dict get $buffer $corner] + $port_wire_rc * $distance * $distance \
                + [dict get $below $corner]}]
            set error [expr {max($error, abs($predicted - $target))}]
        }
        lappend ranked [list $error $tap]
    }
    if {[llength $ranked] == 0} {
        error "no tree net within $port_tap_reach um of the port sinks"
    }
    return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Hang a branch's buffer on a tap, standing beside the tap's driver so that the tap net gains no
# long wire, and stand its repeater, if any, halfway to the sinks
proc join_port_tap {buffer tap {repeater ""} {sink_x 0} {sink_y 0}} {
    lassign $tap net arrivals x y
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$repeater ne ""} {
        $repeater setLocation [expr {round(($x + $sink_x) / 2.0)}] [expr {round(($y + $sink_y) / 2.0)}]
        $repeater setPlacementStatus PLACED
    }
}

# Largest miss of the advance among the corners, and the offsets, of the latest measured register.
# The latest register binds hold on the port inputs at FF, where the input buffer alone must
# cover it.
proc port_miss {measured means advance {early 0}} {
    global port_early_limit
    estimate_parasitics -placement
    set miss 0.0
    set over 0.0
    set gain 0.0
    set offsets [dict create]
    dict for {corner mean} $means {
        set arrivals [lmap pin $measured {port_arrival $pin $corner}]
        set offset [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        dict set offsets $corner $offset
        if {$early} {
            set miss [expr {max($miss, $offset + [dict get $advance $corner])}]
            set over [expr {max($over, $mean - [tcl::mathfunc::min {*}$arrivals] - $port_early_limit)}]
            set gain [expr {$gain - $offset}]
        } else {
            set miss [expr {max($miss, abs($offset + [dict get $advance $corner]))}]
        }
    }
    if {$early} {
        set miss [expr {max(0.0, $miss) + 10.0 * max(0.0, $over) - 0.01 * $gain}]
    }
    return [list $miss $offsets]
}

# Build one branch: take the sinks off their tree nets onto a buffer of their own, try the buffer
# on the taps ranked first and in each of the tree's cells, and keep the pair that puts the
# latest measured register nearest the advance ahead of the register mean at every corner. A
# branch whose sinks lie far from the root gets a repeater of the given cell.
proc build_port_branch {name sinks measured cell advance {repeater_cell ""} {early 0}} {
    global port_tap_trials port_buffer_delay timing_corners clock_buffers port_repeater_distance
    set block [ord::get_db_block]

    # Take one advance for every corner unless each is given
    if {[llength $advance] == 1} {
        set advance [dict create {*}[concat {*}[lmap corner $timing_corners {list $corner $advance}]]]
    }

    # Measure the delay from the sinks' clock pins to the registers below them
    set sink_pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set below [dict create]
    foreach corner $timing_corners {
        dict set below $corner [expr {[port_mean_arrival $measured $corner] - [port_mean_arrival $sink_pins $corner]}]
    }

    # Put the sinks on a net of their own, driven by the branch buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_clock_$name]
    set net [odb::dbNet_create $block port_clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
        $iterm disconnect
        $iterm connect $net
    }

    # Split a long branch halfway with a repeater, when the sinks lie far from the root
    set repeater ""
    set taps [port_taps]
    set root [lindex [lsort -real -index {1 1} $taps] 0]
    set dbu [$block getDbUnitsPerMicron]
    set root_distance [expr {(abs([lindex $root 2] - $x) + abs([lindex $root 3] - $y)) / double($dbu)}]
    if {$repeater_cell ne "" && $root_distance > $port_repeater_distance} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_cell] port_clock_${name}_repeater]
        set trunk [odb::dbNet_create $block port_clock_${name}_trunk]
        $trunk setSigType CLOCK
        [$buffer findITerm Y] disconnect
        [$buffer findITerm Y] connect $trunk
        [$repeater findITerm A] connect $trunk
        [$repeater findITerm Y] connect $net
    }

    # Try the first ranked taps with every tree cell
    set means [port_means]
    set targets [dict map {corner mean} $means {expr {$mean - [dict get $advance $corner]}}]
    set best ""
    set best_miss 1e9
    set ranked [rank_port_taps $taps $x $y $port_buffer_delay $below $targets]
    foreach tap [lrange $ranked 0 [expr {$port_tap_trials - 1}]] {
        join_port_tap $buffer $tap $repeater $x $y
        foreach master $clock_buffers {
            replace_cell [get_cells port_clock_$name] $master
            lassign [port_miss $measured $means $advance $early] miss offsets
            if {$miss < $best_miss} {
                set best [list $tap $master $offsets]
                set best_miss $miss
            }
        }
    }
    lassign $best tap master
    join_port_tap $buffer $tap $repeater $x $y
    replace_cell [get_cells port_clock_$name] $master
    lassign [port_miss $measured [port_means] $advance] miss offsets
    puts "flow: port branch $name on [[lindex $tap 0] getName] through $master, latest register against the mean:\
        [join [lmap {corner offset} $offsets {format "%s %.1f" $corner $offset}] {, }] ps"
    return $miss
}

# Take the tree's buffers out from under a clock gate, so that the gate drives its registers
# itself, give the gate and the registers their cells and stand the gate amid the registers
proc drive_registers_from_gate {gate cell register_cell} {
    set block [ord::get_db_block]
    set gate_net [[$gate findITerm GCLK] getNet]
    set nets [list $gate_net]
    set buffers {}
    set x 0.0
    set y 0.0
    set count 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
                lappend buffers $load
            } elseif {$net ne $gate_net} {
                $iterm disconnect
                $iterm connect $gate_net
            }
            if {![regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                replace_cell [get_cells [$load getName]] $register_cell
                set box [$load getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && $output ne $gate_net && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    replace_cell [get_cells [$gate getName]] $cell
    $gate setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $gate setPlacementStatus PLACED
    return [llength $buffers]
}

# Build the branches of every port: one for each group of its clock gates and one for its
# registers. The buffers copy the reference register's own path: the gates hang on the kind of
# cell that drives the reference's gate, or its leaf if it has none, and the registers on the kind
# of its leaf. The gates of an unbuffered port drive their registers without a tree below them.
proc build_port_branches {} {
    global reference_clock port_branches port_unbuffered_gates port_unbuffered_gate_cell port_unbuffered_register_cell
    global port_repeater_cell port_swapped_registers port_early_gates
    set reference [lindex [at_mean_arrival $reference_clock] end]
    set path [clock_path_cells $reference]
    set leaf_cell [[[lindex $path end] getMaster] getName]
    set gate_cell $leaf_cell
    for {set index 1} {$index < [llength $path]} {incr index} {
        if {[regexp {^ICG} [[[lindex $path $index] getMaster] getName]]} {
            set gate_cell [[[lindex $path [expr {$index - 1}]] getMaster] getName]
        }
    }
    puts "flow: reference register [get_full_name $reference], path [join [lmap inst $path {[$inst getMaster] getName}] { > }]"
    foreach {port groups registers gate_advance register_advance} $port_branches {
        set index 0
        foreach group $groups {
            set gate_insts [port_instances $group]
            set repeater_cell ""
            if {$port in $port_unbuffered_gates} {
                set repeater_cell $port_repeater_cell
                set removed 0
                foreach gate $gate_insts {
                    incr removed [drive_registers_from_gate $gate $port_unbuffered_gate_cell $port_unbuffered_register_cell]
                }
                puts "flow: $removed tree buffers taken from under $group"
            }
            set measured {}
            foreach gate $gate_insts {
                lappend measured {*}[registers_below $gate]
            }
            if {$port in $port_swapped_registers} {
                foreach pin $measured {
                    replace_cell [get_cells [[[sta::sta_to_db_pin $pin] getInst] getName]] $port_unbuffered_register_cell
                }
            }
            build_port_branch ${port}_gates_$index [lmap gate $gate_insts {$gate findITerm CLK}] $measured $gate_cell $gate_advance \
                $repeater_cell [expr {$port in $port_early_gates}]
            incr index
        }
        set register_insts [port_instances $registers]
        set register_pins [lmap inst $register_insts {get_pins [$inst getName]/CLK}]
        set repeater_cell ""
        if {$port in $port_unbuffered_gates} {
            set repeater_cell $port_repeater_cell
        }
        build_port_branch ${port}_registers [lmap inst $register_insts {$inst findITerm CLK}] $register_pins $leaf_cell $register_advance \
            $repeater_cell
    }
}
