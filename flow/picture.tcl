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

# Draw the signal routing in its layer colors over the cells and macros. The supply nets and
# the M8 and M9 mesh would cover most of it, so they are left out, as are fill and names.
set options {}
foreach layer {M8 M9 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach item {Nets/Power Nets/Ground Misc/Instances/Names {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $item false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
