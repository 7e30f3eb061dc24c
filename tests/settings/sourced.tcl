# Bad settings: a sourced file

source $::env(FLOW_DIR)/settings/route.tcl
set setup_margin 10
