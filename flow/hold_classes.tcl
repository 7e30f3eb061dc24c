# Hold buffer paths and clock arrivals

# Time one corner of one mode in this session
source $::env(FLOW_DIR)/read_settings.tcl
read_settings common
set corner $::env(HOLD_CORNER)
set typical_liberty_patterns [string map {_SS_ _TT_} $slow_liberty_patterns]
set macro_typical_liberty $macro_slow_liberty
read_settings route
set timing_corners [list $corner]
source $::env(FLOW_DIR)/load.tcl
read_settings place
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Read the layout and time it on the flow's extraction, as the final stage does
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_extraction_rules_file $platform_dir/$extraction_rules
extract_for_timing
read_constraints $::env(HOLD_SDC)

# Give the worst hold slack, which the final stage's summary also gives
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
puts [format "flow: worst hold slack at %s with %s %.1f ps" $corner [file tail $::env(HOLD_SDC)] [get_property $worst slack]]

# Find the hold buffers, which hold repair names hold*
set buffers [get_cells hold*]
if {[llength $buffers] == 0} {
    error "no hold buffers in $::env(HOLD_DB)"
}

# Delay of the hold buffers on a path, each from its input pin to its output
proc hold_cell_delay {path} {
    set total 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_name [get_cells -of_objects $pin]]
        set arrival [get_property $point arrival]
        if {[string match hold* $inst] && $previous ne "" && [lindex $previous 0] eq $inst} {
            set total [expr {$total + $arrival - [lindex $previous 1]}]
        }
        set previous [list $inst $arrival]
    }
    return $total
}

# Clock pin of the register or macro at a path's start or end, or "-" at a port
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return "-"
    }
    set clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clocks] != 1} {
        return "-"
    }
    return [lindex $clocks 0]
}

# Write the worst hold path through each buffer, and remember the clock pins at its ends
set out [open $::env(HOLD_OUT).new w]
puts $out "# layout [file tail $::env(HOLD_DB)] corner $corner constraints [file tail $::env(HOLD_SDC)] parasitics flow"
set clock_pins [dict create]
set unpathed 0
set done 0
foreach buffer $buffers {
    set name [get_full_name $buffer]
    if {[incr done] % 500 == 0} {
        puts "flow: $done of [llength $buffers] hold buffers traced"
    }
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $out "path $name - - - -"
        incr unpathed
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [format "path %s %s %s %.2f %.2f" $name [get_full_name $start] [get_full_name $end] \
        [get_property $path slack] [hold_cell_delay $path]]
    foreach pin [list [clock_pin_of $start] [clock_pin_of $end]] {
        if {$pin ne "-"} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}
puts "flow: [expr {[llength $buffers] - $unpathed}] of [llength $buffers] hold buffers on a timed hold path, $unpathed on none"

# Early and late arrival of each clock pin at the ends of those paths
dict for {name pin} $clock_pins {
    puts $out [format "clock %s %.2f %.2f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Register mean of each clock, late arrival with the SRAMs left out, as the clock tree report gives it
foreach clock {core_clk cfg_clk} {
    lassign [value_figures [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]] count low mean
    puts $out [format "mean %s %.2f %d" $clock $mean $count]
}

# Port branch of each register that stands on one, with its advance at this corner
lassign [tree_stage_branches] port_branches
foreach {port groups registers gate_advance register_advance} $port_branches {
    set index 0
    foreach group $groups {
        foreach gate [port_instances $group] {
            foreach pin [registers_below $gate] {
                puts $out "branch [get_full_name $pin] ${port}_gates_$index [branch_advance $gate_advance $corner]"
            }
        }
        incr index
    }
    foreach inst [port_instances $registers] {
        puts $out "branch [$inst getName]/CLK ${port}_registers [branch_advance $register_advance $corner]"
    }
}
close $out
file rename -force $::env(HOLD_OUT).new $::env(HOLD_OUT)
puts "flow: hold paths and clock arrivals in $::env(HOLD_OUT)"
