# Functional ECO settings

# Layers, fillers, extraction and margins as in the timing ECO stage
source $::env(FLOW_DIR)/read_settings.tcl
read_settings route
read_settings eco

# Name of the change, which starts the names of its reports, cells and nets
set eco_name $::env(ECO_NAME)

# Cells that only fill the rows
set fill_pattern {^(FILLER|DECAP)}

# Slack in ps that the repair restores at the ends that the change broke. Ends that already
# failed on the start layout are not the change's and are left alone.
set eco_setup_margin 0
set eco_hold_margin 0
