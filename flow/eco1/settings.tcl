# Functional ECO 1 settings

# Layers, fillers, extraction and margins as in the 1.0 ECO stage
source $::env(FLOW_DIR)/settings/eco.tcl

# Cells that only fill the rows
set fill_pattern {^(FILLER|DECAP)}

# Slack in ps that the repair restores at the ends that the change broke. Ends that already
# failed on the 1.0 layout are not the change's and are left alone.
set eco_setup_margin 0
set eco_hold_margin 0
