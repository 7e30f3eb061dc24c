# Hand-off SPEF timing

# Load one corner's libraries and the SRAMs' views
set timing_corners [list $::env(HANDOFF_CORNER)]
source $::env(FLOW_DIR)/load.tcl

set out $::env(HANDOFF_OUT)
file delete $out $out.ends

# Link the hand-off netlist
read_views
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
puts "spef: [llength [get_cells *]] instances linked"

# Read the parasitics ahead of the constraints, because the port budgets count from the clock
# arrival at the registers, which the wires move
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree as they stand, so that each port budget takes the
# reference register that the sign-off's timer picks. The layout tool picked another register near
# the mean arrival, which the clock reached 1.8 ps sooner at SS, and most ends at the ports moved by
# that much.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)

# Time the block as the sign-off does, with on-chip variation, reconvergence credit and the
# recovery, removal and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a port load set after them is timed wrongly until then
read_spef $::env(HANDOFF_SPEF)

# Write the worst setup and hold slack with the ends of their paths. The worst slack is asked for
# first, because asking for it can free the paths that a search found before.
set results [open $out.new w]
foreach {check side} {setup max hold min} {
    set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $check path found"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $results [format "%s %.6f %s %s" $check $slack $end $start]
    puts [format "spef: worst %s slack %.6f ns, %s to %s" $check $slack $start $end]
}
close $results

# Write the worst path of every timed end, because the worst slack alone can miss a wire that
# moves only paths with slack to spare
set limit 1000000
set table [open $out.ends.new w]
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1]
    if {[llength $paths] >= $limit} {
        error "$check: $limit paths or more, some ends may be left out"
    }
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $table [format "%s\t%.6f\t%s\t%s" $check [expr {[$path slack] * 1e9}] $end $start]
    }
    puts "spef: $check slack of [llength $paths] ends written"
}
close $table

file rename -force $out.ends.new $out.ends
file rename -force $out.new $out
