# Sampler constraints, scan shift

# Clocks
# Both clocks shift at 200 MHz with coincident rising edges, so chains and the paths between
# the domains are timed as single-cycle paths.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Use the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# scan_mode is held at 1 in test, so the port resets pass the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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

# Ports against the mean clock arrival at their registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Tester window
# Inputs change 1.25 to 1.75 ns after the shift edge. Outputs are strobed 3.25 to 3.75 ns after it,
# which is 1.75 to 1.25 ns before the next edge.
set tester_input_min 1250
set tester_input_max 1750
set tester_output_min 1250
set tester_output_max 1750

# Scan enable
# scan_en falls after the last shift edge and rises after the capture edge, so it is timed as a
# tester input. The tester may switch it right at a shift edge, so its minimum stays 0. It reaches
# the scan flops and clock gates of both clocks and is timed against each.
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $tester_input_max [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -max $tester_input_max -add_delay [get_ports scan_en]

# Scan chains, 0 to 14 on core_clk and 15 on cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -min $tester_input_min $core_scan_in
set_input_delay {*}$core_outside -max $tester_input_max $core_scan_in
set_output_delay {*}$core_outside -min $tester_output_min $core_scan_out
set_output_delay {*}$core_outside -max $tester_output_max $core_scan_out
set_input_delay {*}$cfg_outside -min $tester_input_min [get_ports scan_in[15]]
set_input_delay {*}$cfg_outside -max $tester_input_max [get_ports scan_in[15]]
set_output_delay {*}$cfg_outside -min $tester_output_min [get_ports scan_out[15]]
set_output_delay {*}$cfg_outside -max $tester_output_max [get_ports scan_out[15]]

# Functional ports on core_clk
set core_inputs [get_ports {fill_* kern_* out_*} -filter "direction == input"]
set core_outputs [get_ports {fill_* kern_* out_*} -filter "direction == output"]
set_input_delay {*}$core_outside -min $tester_input_min $core_inputs
set_input_delay {*}$core_outside -max $tester_input_max $core_inputs
set_output_delay {*}$core_outside -min $tester_output_min $core_outputs
set_output_delay {*}$core_outside -max $tester_output_max $core_outputs

# Configuration port on cfg_clk
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -min $tester_input_min $axil_inputs
set_input_delay {*}$cfg_outside -max $tester_input_max $axil_inputs
set_output_delay {*}$cfg_outside -min $tester_output_min $axil_outputs
set_output_delay {*}$cfg_outside -max $tester_output_max $axil_outputs

# Resets
# Both port resets are held inactive while the chains shift, as the test procedure states, so no
# path starts at them in this mode.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]
