# Closing ECO stage

source $::env(FLOW_DIR)/read_settings.tcl
read_settings route
read_settings eco
source $::env(FLOW_DIR)/load.tcl
read_settings place
read_settings scan
source $::env(FLOW_DIR)/channel_regions.tcl
source $::env(FLOW_DIR)/port_hold.tcl
source $::env(FLOW_DIR)/edits.tcl

# Extract the layout as the sign-off does, with the kit's rules and via resistance in the
# extraction script of the hand-off, and time it on that. The layout tool's own extraction read
# the fill port's ends up to 4 ps off the sign-off's, mostly in the clock arrival of the
# handshake registers, and with the sign-off's parasitics it came within 0.5 ps on that layout
# (run close1). Each corner reads the file for itself, and the constraints are read after it for
# the mean arrival.
proc time_like_signoff {pass} {
    global build_dir timing_corners
    set def $build_dir/close_$pass.def
    set spef $build_dir/close_$pass.spef
    write_def $def
    exec env HANDOFF_DEF=$def HANDOFF_SPEF=$spef {*}$::env(EXTRACT_RUN) $::env(FLOW_DIR)/handoff_extract.tcl \
        >@ stdout 2>@ stderr
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
    file delete $def
    read_constraints $::env(SDC)
}

# Worst slack of the paths that end at a pin over the corners, hold less its margin or setup
# less its margin, whichever is lower
proc end_score {pin} {
    global close_hold_margin close_setup_margin
    return [expr {min([end_slack $pin min] - $close_hold_margin, [end_slack $pin max] - $close_setup_margin)}]
}

# Ends of the late-repaired inputs under either margin
proc close_ends {} {
    global late_hold_inputs close_hold_margin close_setup_margin
    set ends [dict create]
    foreach delay {min max} margin [list $close_hold_margin $close_setup_margin] {
        foreach path [find_timing_paths -from [get_ports $late_hold_inputs -filter "direction == input"] \
                -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[get_property $path slack] < $margin} {
                dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
            }
        }
    }
    return [dict values $ends]
}

# Ends that a cell's output reaches
proc reached_ends {pin} {
    return [get_fanout -from $pin -endpoints_only -flat]
}

# Try the variants of a cell's function, in drive and threshold voltage, and leave it at the one
# that gives the ends it reaches the highest lowest score, returning that score and variant
proc best_variant {cell ends} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base]} {
        return [list -1e9 $master]
    }
    set best $master
    set best_score [tcl::mathfunc::min {*}[lmap end $ends {end_score $end}]]
    foreach candidate [get_lib_cells *${base}x*_ASAP7_75t_*] {
        set variant [get_name $candidate]
        if {![regexp "^${base}x(p?\[0-9\]+f?)_ASAP7_75t_(R|L|SL)\$" $variant] || [get_property $candidate dont_use]} {
            continue
        }
        replace_cell $cell $variant
        set score [tcl::mathfunc::min {*}[lmap end $ends {end_score $end}]]
        if {$score > $best_score} {
            set best $variant
            set best_score $score
        }
    }
    replace_cell $cell $best
    return [list $best_score $best]
}

# Mend each end under its margins by one cell on its worst path from the input: of every cell on
# that path, in every variant of its function, take the one that leaves the most over both
# margins at all the ends that the cell reaches. Cells of the clock network are not on these
# paths. A dont_touch port buffer is lifted for the change and kept dont_touch.
proc close_port_ends {ends} {
    set changed 0
    foreach pin $ends {
        set name [get_full_name $pin]
        set score [end_score $pin]
        if {$score >= 0} {
            continue
        }
        set delay [expr {[end_slack $pin min] - $::close_hold_margin < [end_slack $pin max] - $::close_setup_margin ? "min" : "max"}]
        set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
        set cells {}
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
                lappend cells [list [get_cells -of_objects $point_pin] $point_pin]
            }
        }
        set best_cell ""
        set best_variant ""
        set best_score $score
        foreach entry $cells {
            lassign $entry cell out
            set inst [sta::sta_to_db_inst $cell]
            set touched [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set master [get_property $cell ref_name]
            lassign [best_variant $cell [reached_ends $out]] cell_score variant
            if {$cell_score > $best_score} {
                set best_cell $cell
                set best_variant $variant
                set best_score $cell_score
            }
            replace_cell $cell $master
            $inst setDoNotTouch $touched
        }
        if {$best_cell eq ""} {
            puts [format "flow: %s kept at %.1f ps under its margins, no variant on its path helps" $name [expr {-$score}]]
            continue
        }
        set inst [sta::sta_to_db_inst $best_cell]
        set touched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set master [get_property $best_cell ref_name]
        replace_cell $best_cell $best_variant
        $inst setDoNotTouch $touched
        puts [format "flow: %s %.1f ps under its margins, %s %s to %s, now %.1f ps over at the ends it reaches" $name \
            [expr {-$score}] [get_full_name $best_cell] $master $best_variant $best_score]
        incr changed
    }
    return $changed
}

# Read the timing ECO's layout
read_db $build_dir/eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_extraction_rules_file $platform_dir/$extraction_rules
extract_for_timing
time_inputs_singly

# Trim the late-repaired inputs' ends under their margins on the sign-off's kind of parasitics,
# and measure again after each pass
set changed 0
for {set pass 1} {1} {incr pass} {
    time_like_signoff $pass
    set ends [close_ends]
    puts "flow: [llength $ends] ends of the late-repaired inputs under their margins in pass $pass"
    if {[llength $ends] == 0 || $pass > $close_passes || ($pass > 1 && $changed == 0)} {
        break
    }
    open_edits
    set changed [close_port_ends $ends]
    puts "flow: $changed cells changed in pass $pass"
    route_edits close_$pass
}
report_stage_timing close
foreach pin [close_ends] {
    puts [format "flow: %s left at hold %.1f setup %.1f ps" [get_full_name $pin] [end_slack $pin min] [end_slack $pin max]]
}

# Check
check_placement
check_macros
check_supply

# Save. The final layout is timed in a session of its own, with the functional constraints.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells $physical_cells] $build_dir/final.v
source $::env(FLOW_DIR)/scan_listing.tcl
