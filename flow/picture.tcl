# Layout picture

source $::env(FLOW_DIR)/read_settings.tcl
read_settings common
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

# For a picture of a change, keep only the macros, the cells of a list (its first column) and the
# nets whose names start with a prefix, since the layout view can't highlight without a window
if {[info exists ::env(PICTURE_KEEP_CELLS)] && $::env(PICTURE_KEEP_CELLS) ne ""} {
    set kept {}
    set list_file [open $::env(PICTURE_KEEP_CELLS)]
    foreach line [split [read $list_file] "\n"] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] > 0 && [string index [lindex $fields 0] 0] ne "#"} {
            dict set kept [lindex $fields 0] 1
        }
    }
    close $list_file
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![string match $::env(PICTURE_KEEP_NETS)* [$net getName]] && [$net getSigType] ne "POWER" &&
            [$net getSigType] ne "GROUND"} {
            odb::dbNet_destroy $net
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $kept [$inst getName]] && ![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
    puts "picture: kept [llength [$block getInsts]] cells and macros, [llength [$block getNets]] nets"
}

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
