# Input hold of the timing model sessions

# Load one corner alone, as the model sessions do
set timing_corners [list $::env(MODEL_HOLD_CORNER)]
source $::env(FLOW_DIR)/load.tcl
read_db $::env(MODEL_HOLD_DB)
time_inputs_singly

# Time the layout on the hand-off extraction with the given constraints
read_spef $::env(MODEL_HOLD_SPEF)
set ::clock_tree_built 1
read_constraints $::env(MODEL_HOLD_SDC)
read_spef $::env(MODEL_HOLD_SPEF)
set label "$::env(MODEL_HOLD_MODE) $::env(MODEL_HOLD_CORNER) [file tail $::env(MODEL_HOLD_SDC)]"

# Group the inputs by interface
set inputs [all_inputs]
set groups [list \
    fill [get_ports fill_* -filter "direction == input"] \
    kern [get_ports kern_* -filter "direction == input"] \
    out_tready [get_ports out_tready] \
    axil [get_ports axil_* -filter "direction == input"] \
    scan_en [get_ports scan_en] \
    scan_in [get_ports scan_in*] \
    registers [all_registers -clock_pins]]

# Give each group's worst hold slack and path
set out [open $::env(MODEL_HOLD_OUT).new w]
puts $out "# hold of $label"
close $out
set worst_all ""
foreach {group objects} $groups {
    set paths [find_timing_paths -from $objects -path_delay min -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        set out [open $::env(MODEL_HOLD_OUT).new a]
        puts $out "group $group none"
        close $out
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set out [open $::env(MODEL_HOLD_OUT).new a]
    puts $out [format "group %s slack %.1f from %s to %s" $group $slack $start $end]
    close $out
    puts [format "flow: %s: %s hold %.1f ps, %s to %s" $label $group $slack $start $end]
    report_checks -path_delay min -from $objects -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 1 >> $::env(MODEL_HOLD_OUT).new
}

# Give the worst hold of the whole session, which the model session also prints
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set out [open $::env(MODEL_HOLD_OUT).new a]
puts $out [format "worst slack %.1f from %s to %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
close $out
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
    >> $::env(MODEL_HOLD_OUT).new
file rename -force $::env(MODEL_HOLD_OUT).new $::env(MODEL_HOLD_OUT)
puts "flow: $label written to $::env(MODEL_HOLD_OUT)"
