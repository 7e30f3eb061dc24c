# Placed timing stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/read_settings.tcl
read_settings timing

# Read the placed design and the functional constraints, with their derates and uncertainty
read_db $build_dir/placed.odb
read_constraints $::env(FUNC_SDC)
advance_sram_clocks
check_constraints
estimate_parasitics -placement
file delete -force $report_dir/placed_units.rpt

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/placed_hold.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set worst_ps [expr {$worst * 1e12}]
set total_ps [expr {$total * 1e12}]

# Report the worst setup slack of each unit, and its paths where it misses
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$path pin]]
    set inst [join [lrange [split $pin /] 0 end-1] /]
    if {$inst eq ""} {
        set unit ports
    } elseif {[string first . $inst] < 0} {
        set unit top
    } else {
        set unit [lindex [split $inst .] 0]
    }
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 {}]
    }
    lassign [dict get $units $unit] worst_unit count worst_pins
    if {[llength $worst_pins] < $unit_path_count} {
        lappend worst_pins $pin
    }
    dict set units $unit [list [expr {min($worst_unit, $slack)}] [incr count] $worst_pins]
}
set summary [open $report_dir/placed_timing.txt w]
puts $summary "setup wns_ps [format %.1f [expr {min($worst_ps, 0)}]]"
puts $summary "setup tns_ps [format %.1f $total_ps]"
puts $summary "setup worst_slack_ps [format %.1f $worst_ps]"
puts $summary "setup floor_ps $setup_slack_floor"
puts $summary ""
puts $summary "Failing setup endpoints by unit (worst slack in ps, count):"
set ranked [lsort -real -index 1 [lmap {unit figures} $units {list $unit [lindex $figures 0] [lindex $figures 1] [lindex $figures 2]}]]
foreach entry $ranked {
    lassign $entry unit slack count
    puts $summary [format "  %-40s %9.1f %7d" $unit $slack $count]
}
close $summary
if {$worst_ps < $setup_slack_floor} {
    foreach entry $ranked {
        foreach pin [lindex $entry 3] {
            report_checks -path_delay max -to $pin -format full -digits 1 >> $report_dir/placed_units.rpt
        }
    }
}
puts "flow: placed setup WNS [format %.1f [expr {min($worst_ps, 0)}]] ps, TNS [format %.1f $total_ps] ps"
puts "flow: [dict size $units] units with failing endpoints, summary in $report_dir/placed_timing.txt"
if {$worst_ps < $setup_slack_floor} {
    puts "flow: worst setup slack [format %.1f $worst_ps] ps is below $setup_slack_floor ps, paths by unit in $report_dir/placed_units.rpt"
}
