# Fill input window

# Time one corner of one mode in this session, as the sign-off does
source $::env(FLOW_DIR)/read_settings.tcl
read_settings common
set corner $::env(WINDOW_CORNER)
set typical_liberty_patterns [string map {_SS_ _TT_} $slow_liberty_patterns]
set macro_typical_liberty $macro_slow_liberty
read_settings route
set timing_corners [list $corner]
source $::env(FLOW_DIR)/load.tcl

# Read the layout, then its parasitics: the given SPEF, or the flow's own extraction
read_db $::env(WINDOW_DB)
set ::clock_tree_built 1
proc window_parasitics {} {
    global platform_dir extraction_rules
    if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
        read_spef $::env(WINDOW_SPEF)
    } else {
        set_extraction_rules_file $platform_dir/$extraction_rules
        extract_for_timing
    }
}
window_parasitics
read_constraints $::env(WINDOW_SDC)
window_parasitics
set parasitics [expr {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne "" ? "spef" : "flow"}]

# Reference register of the fill inputs' budgets, with its early and late arrival
set reference [lindex [at_mean_arrival core_clk] end]
set reference_early [get_property $reference arrival_min_rise]
set reference_late [get_property $reference arrival_max_rise]
set mean [mean_clock_arrival core_clk]
puts [format "flow: reference %s early %.1f late %.1f, register mean %.1f ps" [get_full_name $reference] \
    $reference_early $reference_late $mean]

# Delay of the hold cells on a path, each cell's own delay from its input pin to its output
proc hold_cell_delay {path_end} {
    set total 0.0
    set previous ""
    foreach point [get_property $path_end points] {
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

# Each fill end's slack, the delay of its hold cells and its clock against the reference, for
# setup and for hold
set out [open $::env(WINDOW_OUT) w]
puts $out "# corner $corner parasitics $parasitics reference [get_full_name $reference] early $reference_early late $reference_late mean $mean"
puts $out "# kind start end slack hold_cells_ps capture_ps reference_ps window_ps"
foreach kind {max min} {
    set ends [find_timing_paths -from [get_ports fill_* -filter "direction == input"] -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set cells [hold_cell_delay $path_end]
        set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end endpoint]] -filter "is_clock"]
        if {$kind eq "max"} {
            set capture [get_property $clock_pin arrival_min_rise]
            set window [expr {$slack + $cells + $reference_early - $capture}]
            set against $reference_early
        } else {
            set capture [get_property $clock_pin arrival_max_rise]
            set window [expr {$slack - $cells + $capture - $reference_late}]
            set against $reference_late
        }
        puts $out [format "%s %s %s %.2f %.2f %.2f %.2f %.2f" $kind $start $end $slack $cells $capture $against $window]
    }
    puts "flow: [llength $ends] fill ends timed for $kind"
}
close $out
