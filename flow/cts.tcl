# Clock tree stage

source $::env(FLOW_DIR)/read_settings.tcl
read_settings cts
source $::env(FLOW_DIR)/load.tcl
read_settings place

# Time the tree as built, with clock wires estimated on their layer
proc time_tree {} {
    global clock_wire_layer
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# Mean and latest arrival at clock pins
proc group_arrival {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# Register clock pins of the port branches, by name
proc port_branch_registers {} {
    global port_branches
    set names [dict create]
    foreach {port groups registers gate_advance register_advance} $port_branches {
        foreach group $groups {
            foreach gate [port_instances $group] {
                foreach pin [registers_below $gate] {
                    dict set names [get_full_name $pin] $port
                }
            }
        }
        foreach inst [port_instances $registers] {
            dict set names [get_full_name [get_pins [$inst getName]/CLK]] $port
        }
    }
    return $names
}

# Delay the registers of each tree net that arrive early, by a buffer level above them of the cell
# that brings them nearest the aim, and another level while they are still early. A level whose
# every cell makes them late is taken out again. Returns the buffers, the nets and the register
# mean before and after.
proc delay_early_leaves {skipped} {
    global reference_clock clock_buffers clock_early_limit clock_delay_aim clock_late_limit clock_delay_levels
    set block [ord::get_db_block]

    # Group registers by clock net
    set leaves [dict create]
    foreach pin [all_registers -clock $reference_clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [dict exists $skipped [get_full_name $pin]]} {
            continue
        }
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }

    # Stack levels on early groups
    set mean [lindex [clock_arrivals $reference_clock] 2]
    set target [expr {$mean - $clock_delay_aim}]
    set delayed_leaves 0
    set delay_buffers 0
    dict for {leaf pins} $leaves {
        lassign [group_arrival $pins] start
        set group_mean $start
        for {set level 1} {$level <= $clock_delay_levels && $group_mean < $mean - $clock_early_limit} {incr level} {
            set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            set name [get_full_name [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
                -buffer_name clock_delay -net_name clock_delay]]
            set buffer [$block findInst $name]
            set delay_net [[$buffer findITerm Y] getNet]
            $delay_net setSigType CLOCK
            set best ""
            set best_error 1e9
            foreach master $clock_buffers {
                replace_cell [get_cells $name] $master
                estimate_parasitics -placement
                lassign [group_arrival $pins] group_mean group_latest
                set error [expr {abs($group_mean - $target)}]
                if {$group_latest <= $mean + $clock_late_limit && $error < $best_error} {
                    set best $master
                    set best_error $error
                }
            }
            if {$best eq ""} {
                foreach pin $pins {
                    set iterm [sta::sta_to_db_pin $pin]
                    $iterm disconnect
                    $iterm connect $net
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $delay_net
                estimate_parasitics -placement
                lassign [group_arrival $pins] group_mean
                break
            }
            replace_cell [get_cells $name] $best
            estimate_parasitics -placement
            lassign [group_arrival $pins] group_mean
            incr delay_buffers
        }
        if {$group_mean > $start} {
            incr delayed_leaves
            puts [format "flow: leaf %s, %d registers, mean %.1f to %.1f ps against the register mean %.1f ps" $leaf \
                [llength $pins] $start $group_mean $mean]
        }
    }
    return [list $delay_buffers $delayed_leaves $mean [lindex [clock_arrivals $reference_clock] 2]]
}

# Read the placed design
read_db $build_dir/placed.odb
read_constraints $::env(SDC)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]

# Take the SRAM clock gates off the clock net. The tree builder would balance them on a tree of
# their own, far from their channel registers, so they are hung on the register tree afterwards.
source $::env(FLOW_DIR)/sram_clocks.tcl
set srams [sram_clock_pins]
foreach entry $srams {
    [[sram_gate [lindex $entry 0]] findITerm $sram_gate_clock_pin] disconnect
}
puts "flow: [llength $srams] SRAM clock gates taken off the tree"

# Build both trees with the channel regions lifted, so that a channel's clock and hold buffers can
# stand in its strip. They are put back before legalization.
source $::env(FLOW_DIR)/channel_regions.tcl
set channel_regions [lift_channel_regions]
estimate_parasitics -placement
build_clock_trees $clock_buffers $clock_root_buffer $clock_max_skew $clock_slew_ratio $clock_base_slew

# Take out a buffer that only repeats a clock pin's wire into its tree. On the standard part's
# layout of release 5.1 the builder put one at the core_clk pin, 81 um below the tree's root, and
# that level added 9 ps to the mean insertion at SS.
foreach clock_port [list $reference_clock $matched_clock] {
    set port_net [[$block findBTerm $clock_port] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        continue
    }
    set repeater [[lindex $loads 0] getInst]
    set next [lmap iterm [[[$repeater findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $next] == 1 && [[$repeater getMaster] getName] in $clock_buffers} {
        set name [$repeater getName]
        remove_buffers $name
        puts "flow: $name, which only repeated the $clock_port pin's wire, taken out"
    }
}

# Make core_clk's root buffer LVT. The root drives long wires across the die, and the SRAM taps
# and port branches hang on it later too. Of the trials that brought the mean insertion at SS
# under 330 ps on the layouts of release 5.1, this one cost the fewest hold buffers, and the
# power run gave both parts less workload power with it than with an RVT root split in two
# (run tree51).
set port_net [[$block findBTerm $reference_clock] getNet]
set root [[lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set root_master [[$root getMaster] getName]
replace_cell [get_cells [$root getName]] $clock_root_fast_buffer
puts "flow: [$root getName] $root_master made $clock_root_fast_buffer"
time_tree

# Delay the leaves that the tree left early, before anything is aimed at the register mean. The
# builder balances the gated branches against the ungated registers only within its skew limit,
# and a tighter limit makes it fall back to a deep tree.
source $::env(FLOW_DIR)/port_clocks.tcl
set port_registers [port_branch_registers]
lassign [delay_early_leaves $port_registers] buffers leaves mean balanced_mean
puts [format "flow: %d delay buffers above %d early leaves, register mean %.1f to %.1f ps" $buffers $leaves \
    $mean $balanced_mean]

# Delay cfg_clk at its root until its insertion matches core_clk's, since every crossing between
# the two is a single-cycle path
set match_count [match_clock_insertion $matched_clock $reference_clock $match_buffer $match_tolerance \
    {estimate_parasitics -placement}]
trim_clock_insertion $matched_clock $reference_clock $match_trim_cells $match_tolerance \
    {estimate_parasitics -placement}

# Hang each SRAM clock gate on the tree net that clocks the SRAM the planned advance ahead of the
# registers, through a buffer at the tap and as many delay buffers as that needs, and stand the
# gate beside the SRAM's clock pin. Driven from the tap alone, the long wire gave the pin 137 ps of
# slew at FF and clocked the SRAM after its registers there. Each later pass picks the tap again
# for the SRAMs outside the tolerance, with the delays that the last one measured.
set target [expr {[lindex [clock_arrivals $reference_clock] 2] - $sram_clock_advance}]
set taps [tree_taps $reference_clock]
foreach entry $srams {
    lassign $entry inst x y
    set gate [sram_gate $inst]
    set gate_name [$gate getName]
    lassign [nearest_tap $taps $x $y $sram_tap_delay $target] tap count
    [$gate findITerm $sram_gate_clock_pin] connect [lindex $tap 0]
    replace_cell [get_cells $gate_name] $sram_gate_cell
    place_beside_pin $gate $inst
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $gate_name/$sram_gate_clock_pin] \
        -buffer_name sram_clock -net_name sram_clock
    join_tap $inst $tap $count
}
set best [dict create]
for {set pass 2} {$pass <= $sram_passes} {incr pass} {
    estimate_parasitics -placement
    set figures [measure_sram_clocks $srams $reference_clock]
    set best [keep_best_sram_taps $srams $figures $best]
    if {[sram_advance_miss $figures] <= $sram_advance_tolerance} {
        break
    }
    if {[retap_sram_clocks $srams $reference_clock $figures $sram_advance_tolerance] == 0} {
        break
    }
}

# Put back any SRAM that the last pass moved further off
estimate_parasitics -placement
set moved [restore_sram_taps $srams $reference_clock [measure_sram_clocks $srams $reference_clock] $best]
puts "flow: $moved SRAM clocks put back on the tap of their best pass"
estimate_parasitics -placement

# Give each port's registers a branch of their own a little ahead of the register mean
build_port_branches

# Catch the groups that the SRAM taps and the port branches left early
lassign [delay_early_leaves $port_registers] buffers leaves mean balanced_mean
puts [format "flow: %d more delay buffers above %d early leaves, register mean %.1f to %.1f ps" $buffers $leaves \
    $mean $balanced_mean]

# Lock the SRAM clock gates beside their pins while the repairs run
set_sram_gate_status $srams LOCKED

# Repair slew and load, setup, then hold at both corners, and count the hold buffers
time_tree
report_stage_timing cts_built
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_cells]
set_false_path -hold -from [get_ports $late_hold_inputs -filter "direction == input"]
repair_hold_misses $hold_margin -max_buffer_percent $hold_buffer_percent
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "flow: $hold_buffers hold buffers, against a budget of $hold_buffer_budget"
puts "flow: [restore_channel_regions $channel_regions] tree and repair cells joined to a channel"

# Free the SRAM clock gates for legalization alone, then lock them again for the rest of the flow.
# Where the channel registers crowd a pin, the gates are stood on their sites first instead.
if {$sram_gate_sites_first} {
    foreach entry $srams {
        stand_gate_on_site [sram_gate [lindex $entry 0]] [lindex $entry 0]
    }
    detailed_placement
} else {
    set_sram_gate_status $srams PLACED
    detailed_placement
    set_sram_gate_status $srams LOCKED
}


# Check the placement
check_placement
check_macros
global_connect
check_supply
estimate_parasitics -placement

# Report
write_clock_tree_report
report_sram_advance $reference_clock $report_dir/cts_sram_advance.txt
report_stage_timing cts
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_cts -out_file $report_dir/cts_tree.rpt
set summary [open $report_dir/cts_timing.txt a]
puts $summary "hold_buffers $hold_buffers"
puts $summary "hold_buffer_budget $hold_buffer_budget"
puts $summary "cfg_delay_buffers $match_count"
close $summary
report_design_area
report_spares

# Repair hold in scan shift, whose constraints replace the functional ones for the rest of the
# session. Only they time the paths from scan_in to the chain heads.
set before [llength [$block getInsts]]
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage_timing cts_shift
repair_hold_misses $shift_hold_margin
set shift_hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement
puts "flow: $shift_hold_buffers hold buffers for scan shift"
set summary [open $report_dir/cts_timing.txt a]
puts $summary "shift_hold_buffers $shift_hold_buffers"
close $summary

# Measure the SRAM clock gates against their pins
set far_gates [report_sram_gates $srams $report_dir/cts_sram_gates.txt]
puts "flow: $far_gates SRAM clock gates beyond $sram_gate_reach um of their clock pin"

# Save
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
