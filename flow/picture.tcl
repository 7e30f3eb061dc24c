# Layout picture

source $::env(FLOW_DIR)/settings/common.tcl
set platform_dir $::env(PLATFORM_DIR)

# Read the views and the layout
read_lef $platform_dir/$tech_lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/[string map [list @ $flavor] $cell_lef_pattern]
}
foreach file $macro_lefs {
    read_lef $platform_dir/$file
}
read_def $::env(PICTURE_DEF)

# Draw the cells and macros alone, which the rails and straps would hide
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
