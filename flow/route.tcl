# Routing stage

source $::env(FLOW_DIR)/read_settings.tcl
read_settings route
source $::env(FLOW_DIR)/load.tcl
read_settings place

# Count the gcell edges of the last global route whose usage exceeds their tracks. The report
# gives capacity after the layer adjustment, which only reserves room for the detailed router.
proc overflow_count {file} {
    global layer_adjustment
    if {![file exists $file]} {
        puts "flow: the router wrote no congestion report, which it writes only for a route that keeps overflow"
        return 0
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count 0
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        if {$usage > round($capacity / (1.0 - $layer_adjustment))} {
            incr count
        }
    }
    puts "flow: [regexp -all -line {^violation type:} $text] gcell edges over the adjusted capacity, $count over their tracks"
    return $count
}

# Read the clock tree and time it as built
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment

# Keep the SRAM clock gates locked beside their pins through the repairs
source $::env(FLOW_DIR)/sram_clocks.tcl
set srams [sram_clock_pins]
set_sram_gate_status $srams LOCKED

# Route globally and time the routes
file delete $report_dir/congestion_first.rpt
global_route -verbose -congestion_report_file $report_dir/congestion_first.rpt
estimate_parasitics -global_routing
report_stage_timing global_route_first
overflow_count $report_dir/congestion_first.rpt

# Repair on the routes, legalize and route again. The channel regions are lifted for the repairs,
# as in the clock tree stage.
source $::env(FLOW_DIR)/channel_regions.tcl
set channel_regions [lift_channel_regions]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_cells]
set_false_path -hold -from [get_ports $late_hold_inputs -filter "direction == input"]
repair_hold_misses $hold_margin
set_dont_use [get_lib_cells $hold_cells]
puts "flow: [expr {[llength [$block getInsts]] - $before}] hold buffers added on the global routes"
puts "flow: [restore_channel_regions $channel_regions] repair cells joined to a channel"
detailed_placement
check_placement
file delete $report_dir/congestion.rpt
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route
set overflow [overflow_count $report_dir/congestion.rpt]
if {[file exists $report_dir/congestion.rpt]} {
    puts "flow: congestion map in $report_dir/congestion.rpt"
}

# Stop before detailed routing on overflow or a clear setup miss
set worst [sta::worst_slack_cmd max]
if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges"
}
if {$worst * 1e12 < $route_setup_floor} {
    error [format "setup misses by %.1f ps on the global routes, more than %d ps" [expr {-$worst * 1e12}] [expr {-$route_setup_floor}]]
}

# Fill every row
filler_placement $filler_cells
global_connect
check_placement

# Route in detail and check antennas
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
puts "flow: $antennas antenna violations after detailed routing"

# Check
check_placement
check_macros
check_supply

# Measure the SRAM clock gates against their pins
puts "flow: [report_sram_gates $srams $report_dir/route_sram_gates.txt] SRAM clock gates beyond $sram_gate_reach um of their clock pin"

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog -remove_cells [get_lib_cells $physical_cells] $build_dir/route.v

# Time the extracted layout
set_extraction_rules_file $platform_dir/$extraction_rules
extract_for_timing
report_stage_timing route
write_clock_tree_report
report_design_area
report_spares
