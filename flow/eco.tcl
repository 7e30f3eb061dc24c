# Timing ECO stage

source $::env(FLOW_DIR)/read_settings.tcl
read_settings route
read_settings eco
source $::env(FLOW_DIR)/load.tcl
read_settings place
read_settings scan
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/channel_regions.tcl
source $::env(FLOW_DIR)/port_hold.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/port_aim.tcl
source $::env(FLOW_DIR)/edits.tcl

# Read the routed design and time it on extracted wires. The constraints are read after the
# extraction, because the port budgets take the mean clock arrival of the tree as they are read.
read_db $build_dir/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_extraction_rules_file $platform_dir/$extraction_rules
extract_for_timing
read_constraints $::env(SDC)
report_stage_timing eco_before
set cells_before [llength [$block getInsts]]

# Keep the SRAM clock gates locked beside their pins through the repairs
set_sram_gate_status [sram_clock_pins] LOCKED

# Round 1, clocks. Match cfg_clk's insertion to core_clk's again on extracted wires, which tell
# the clock wires' delay better than the estimates of the clock tree stage.
open_edits
match_clock_insertion $matched_clock $reference_clock $match_buffer $match_tolerance extract_for_timing
trim_clock_insertion $matched_clock $reference_clock $match_trim_cells $match_tolerance extract_for_timing

# Hang the SRAM clocks again where the extracted wires put them off the planned advance. The
# estimates of the clock tree stage overstate the long SRAM clock wires more than the tree's.
# The moved clocks are routed before any repair, which would time them on estimates again, and
# measured again, since each pass prices the new wires with the last pass's buffer delays.
route_edits clocks
set srams [sram_clock_pins]
set best [dict create]
for {set pass 1} {$pass <= $sram_passes} {incr pass} {
    set figures [measure_sram_clocks $srams $reference_clock]
    set best [keep_best_sram_taps $srams $figures $best]
    set miss [sram_advance_miss $figures]
    if {$miss <= $sram_advance_tolerance} {
        break
    }
    open_edits
    set moved [retap_sram_clocks $srams $reference_clock $figures $sram_advance_tolerance]
    route_edits sram_$pass
    puts [format "flow: %d SRAM clocks tapped again in pass %d, the worst had missed the advance by %.1f ps" $moved $pass $miss]
    if {$moved == 0} {
        break
    }
}

# Put back any SRAM that a later pass moved further off
set figures [measure_sram_clocks $srams $reference_clock]
open_edits
set moved [restore_sram_taps $srams $reference_clock $figures $best]
route_edits sram_best
puts "flow: $moved SRAM clocks put back on the tap of their best pass"

# Delay the port branches that the extracted wires put ahead of their advance. The tree stage
# aims them on estimates, which read the ungated register branches 10 to 30 ps later at SS than
# extraction does.
for {set pass 1} {$pass <= $port_aim_passes && [port_branches_off $port_aim_tolerance] > 0} {incr pass} {
    open_edits
    set delayed [aim_port_branches $port_aim_tolerance]
    puts "flow: $delayed port branches delayed in pass $pass"
    route_edits port_$pass
    if {$delayed == 0} {
        break
    }
}
report_port_aim
report_stage_timing eco_clocks

# Round 2, timing. Repair slew and load, setup, then hold at both corners. The case analysis
# on scan_en and scan_mode keeps their nets out of repair, but the sign-off still holds them to
# the slew limit, so it is lifted for the slew repair and the constraints are read again.
open_edits
foreach port [list $scan_enable_port $scan_mode_port] {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin
read_constraints $::env(SDC)

# Give the SRAM inputs their own hold margin
widen_sram_hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Repair hold everywhere but on the late-repaired inputs
set_false_path -hold -from [get_ports $late_hold_inputs -filter "direction == input"]
unset_dont_use [get_lib_cells $hold_cells]
repair_hold_misses $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# Repair the late-repaired inputs with their own delay cell and margin
unset_path_exceptions -hold -from [get_ports $late_hold_inputs -filter "direction == input"]
repair_port_hold

# Repair slew once more, since a delay cell on a long net can miss the limit
repair_design -slew_margin $slew_margin
route_edits timing
report_stage_timing eco_timing

# Trim the late-repaired inputs' ends that the sign-off may read under their hold margin
open_edits
puts "flow: [trim_port_hold] cells on the late-repaired inputs trimmed"
route_edits trim

# Round 3, scan shift. The clock tree stage repaired shift hold on placement estimates, so the
# chains are repaired again here on extracted wires. The shift mode takes the place of the
# functional one, with its corners, for the rest of the session.
open_edits
set_mode shift
read_constraints $::env(SHIFT_SDC)
extract_for_timing

# Give the SRAM inputs their own hold margin in shift too
widen_sram_hold_margin $shift_hold_margin
report_stage_timing eco_shift_before
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_cells]
repair_hold_misses $shift_hold_margin
set_dont_use [get_lib_cells $hold_cells]
puts "flow: [expr {[llength [$block getInsts]] - $before}] hold buffers added for scan shift"
route_edits shift
report_stage_timing eco_shift
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
puts "flow: $antennas antenna violations after the ECO"
puts "flow: the ECO changed the count of cells other than fill by [expr {[llength [$block getInsts]] - $cells_before}]"

# Check
check_placement
check_macros
check_supply

# Measure the SRAM clock gates against their pins
puts "flow: [report_sram_gates [sram_clock_pins] $report_dir/eco_sram_gates.txt] SRAM clock gates beyond $sram_gate_reach um of their clock pin"

# Save for the closing round
write_db $build_dir/eco.odb
