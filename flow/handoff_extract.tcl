# Hand-off extraction

source $::env(FLOW_DIR)/read_settings.tcl
read_settings common
read_settings route
set platform_dir $::env(PLATFORM_DIR)

# Read the views and the final layout
read_lef $platform_dir/$tech_lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/[string map [list @ $flavor] $cell_lef_pattern]
}
foreach file $macro_lefs {
    read_lef $platform_dir/$file
}
read_def $::env(HANDOFF_DEF)

# Give the cut layers the kit's via resistance. The technology LEF has none, and the kit's RC
# script gives it in kilohms for the timer's estimates only, which the extraction does not read.
set tech [ord::get_db_tech]
set handle [open $platform_dir/$rc_script]
set cuts 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
        puts [format "extract: %s %.1f ohm a cut" $name [expr {$kilohms * 1000.0}]]
        incr cuts
    }
}
close $handle
if {$cuts == 0} {
    error "no via resistance in $platform_dir/$rc_script"
}

# Extract with the rules' only model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $::env(HANDOFF_SPEF).new
file rename -force $::env(HANDOFF_SPEF).new $::env(HANDOFF_SPEF)
puts "extract: parasitics written to $::env(HANDOFF_SPEF)"
