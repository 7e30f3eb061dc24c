# SRAM clock gates of a layout

source $::env(FLOW_DIR)/read_settings.tcl
read_settings common
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl

# Measure each gate against its macro's clock pin, and stop on one beyond the reach
read_db $::env(SRAM_GATES_DB)
set far [report_sram_gates [sram_clock_pins] $::env(SRAM_GATES_REPORT)]
if {$far > 0} {
    error "$far SRAM clock gates stand more than $sram_gate_reach um from their clock pin"
}
puts "flow: every SRAM clock gate stands within $sram_gate_reach um of its clock pin"
