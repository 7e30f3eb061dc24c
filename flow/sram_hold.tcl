# SRAM input hold buffers of a layout

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl

read_db $::env(SRAM_HOLD_DB)
report_sram_hold_buffers $::env(SRAM_HOLD_REPORT)
