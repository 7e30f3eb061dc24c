# Global route of the placed layout

source $::env(FLOW_DIR)/read_settings.tcl
read_settings route
set timing_corners slow
source $::env(FLOW_DIR)/load.tcl
read_settings place

# Read the placed design
read_db $build_dir/placed.odb
read_constraints $::env(SDC)
advance_sram_clocks
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment

# Route globally, keeping any overflow so that the map shows where it is. The clock nets have no
# tree yet, so they are left out.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotRoute 1
    }
}
set probe_dir $report_dir/congestion
file mkdir $probe_dir
global_route -verbose -allow_congestion -congestion_report_file $probe_dir/congestion.rpt -guide_file $probe_dir/route.guide
estimate_parasitics -global_routing
puts [format "flow: setup WNS at SS on global routes %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Write the crowded places, the guides and the DEF for the map and the picture
check_routability -allow_congestion -report_file $probe_dir/crowded.rpt
write_def $probe_dir/placed.def
