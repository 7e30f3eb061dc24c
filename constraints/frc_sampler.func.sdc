# Sampler constraints, functional mode

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]

# cfg_clk is divided from core_clk outside the block with coincident rising edges, so every
# crossing between the two is an ordinary single-cycle path and the clocks stay related.
create_clock -name cfg_clk -period 1666 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Use the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# scan_en only switches the scan flops to their scan input and opens the clock gates' test
# pins, and it is held at 0 whenever the block does its function.
set_case_analysis 0 [get_ports scan_en]

# scan_mode only selects the reset synchronizers' bypass, and it is held at 0 whenever the
# block does its function.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Tile fill, north edge
set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_input_delay {*}$core_outside -max 612 $fill_inputs
set_output_delay {*}$core_outside -min 0 [get_ports fill_tready]
set_output_delay {*}$core_outside -max 612 [get_ports fill_tready]

# Kernel input, west edge
set kern_inputs [get_ports kern_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 $kern_inputs
set_input_delay {*}$core_outside -max 376 $kern_inputs
set_output_delay {*}$core_outside -min 0 [get_ports kern_tready]
set_output_delay {*}$core_outside -max 376 [get_ports kern_tready]

# Pixel output, east edge
set out_outputs [get_ports out_* -filter "direction == output"]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]
set_input_delay {*}$core_outside -max 424 [get_ports out_tready]
set_output_delay {*}$core_outside -min 0 $out_outputs
set_output_delay {*}$core_outside -max 424 $out_outputs

# Configuration port on cfg_clk, south edge
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_input_delay {*}$cfg_outside -max 941 $axil_inputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs
set_output_delay {*}$cfg_outside -max 941 $axil_outputs

# Resets, on the clocks of their domains
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# core_rst_n is asynchronous and only enters its two-flop synchronizer, so it is bounded to one
# core period from the pin and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is asynchronous and only enters its two-flop synchronizer, so it is bounded to one
# core period from the pin and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Scan ports, on the clocks of their chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay 0 -clock core_clk $core_scan_in
set_output_delay 0 -clock core_clk $core_scan_out
set_input_delay 0 -clock cfg_clk [get_ports scan_in[15]]
set_output_delay 0 -clock cfg_clk [get_ports scan_out[15]]

# scan_in only reaches the first scan input of each chain, which nothing takes while scan_en is
# 0. It is bounded to one core period from the pin and has no hold check, so that no scan input
# is left untimed.
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]

