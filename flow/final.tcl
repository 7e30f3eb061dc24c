# Final timing and clock reports

source $::env(FLOW_DIR)/read_settings.tcl
read_settings route
read_settings eco

# Time TT as well, for the clock tree report, the SRAMs' one view serving all three corners
read_settings common
set timing_corners {slow typical fast}
set typical_liberty_patterns [string map {_SS_ _TT_} $slow_liberty_patterns]
set macro_typical_liberty $macro_slow_liberty

source $::env(FLOW_DIR)/load.tcl
read_settings place
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Read the final layout and time it on extracted wires in functional mode
read_db $build_dir/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_extraction_rules_file $platform_dir/$extraction_rules
extract_for_timing
read_constraints $::env(SDC)
report_stage_timing final
write_clock_tree_report

# Write the clock tree by branch for the clock tree check. A fault here goes into the report, where
# the check fails on it, instead of stopping the stage, whose failure would delete the ECO stage's
# layout.
set clock_tree_file $report_dir/final_clock_tree.txt
if {[catch {report_clock_branches $clock_tree_file} message]} {
    set report [open $clock_tree_file w]
    puts $report "failed: $message"
    close $report
    puts "flow: clock tree report failed: $message"
}
report_sram_advance $reference_clock $report_dir/final_sram_advance.txt
report_sram_hold_buffers $report_dir/final_sram_hold.txt
report_design_area
lassign [report_spares] spare_count spare_area

# Count the hold buffers of every stage, which the repairs name hold*, against their budget
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
set summary [open $report_dir/final_timing.txt a]
puts $summary "hold_buffers $hold_buffers"
puts $summary "hold_buffer_budget $hold_buffer_budget"
puts $summary "spare_cells $spare_count"
puts $summary [format "spare_area_um2 %.2f" $spare_area]
close $summary
puts "flow: $hold_buffers hold buffers in the final layout, against a budget of $hold_buffer_budget"
