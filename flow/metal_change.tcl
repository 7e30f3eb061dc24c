# Metal-only change stage

source $::env(FLOW_DIR)/eco_change/settings.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/read_settings.tcl
read_settings place
read_settings scan
source $::env(FLOW_DIR)/eco_change/edit.tcl
source $::env(METAL_EDITS)

# Read the routed start layout and record its cells, fill included, and net pins
read_db $::env(METAL_START)
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set start_cells [cell_snapshot]
set start_pins [net_pins]

# Find the cells and nets that the patch names, by their plain names
set wanted_cells [dict create]
set wanted_nets [dict create]
foreach edit $metal_edits {
    switch -- [lindex $edit 0] {
        disconnect {dict set wanted_cells [lindex $edit 1] {}}
        connect {
            dict set wanted_cells [lindex $edit 1] {}
            dict set wanted_nets [lindex $edit 3] {}
        }
    }
}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[dict exists $wanted_cells $name]} {
        dict set wanted_cells $name $inst
    }
}
foreach net [$block getNets] {
    set name [plain_name [$net getName]]
    if {[dict exists $wanted_nets $name]} {
        dict set wanted_nets $name $net
    }
}
dict for {name inst} $wanted_cells {
    if {$inst eq ""} {
        error "the database has no cell $name, which the patch reconnects"
    }
}

# Open an incremental route, with the fill left in place
global_route -start_incremental

# Reconnect the pins. A dont_touch spare or tie net refuses any change to its pins, so the flag is
# lifted for the edit and set again after it.
set held {}
foreach item [concat [dict values $wanted_cells] [dict values $wanted_nets]] {
    if {$item ne "" && [$item isDoNotTouch]} {
        $item setDoNotTouch 0
        lappend held $item
    }
}
set made 0
set moved_pins 0
foreach edit $metal_edits {
    lassign $edit verb first second third
    switch -- $verb {
        net {
            if {[$block findNet $first] ne "NULL"} {
                error "the database already has a net $first"
            }
            set net [odb::dbNet_create $block $first]
            if {$second eq "clock"} {
                $net setSigType CLOCK
            }
            dict set wanted_nets $first $net
            incr made
        }
        disconnect {
            set iterm [[dict get $wanted_cells $first] findITerm $second]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$first/$second is on no net in the database"
            }
            set net [$iterm getNet]
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held $net
            }
            $iterm disconnect
            incr moved_pins
        }
        connect {
            set iterm [[dict get $wanted_cells $first] findITerm $second]
            set net [expr {[dict exists $wanted_nets $third] ? [dict get $wanted_nets $third] : ""}]
            if {$iterm eq "NULL" || $net eq ""} {
                error "cannot connect $first/$second to $third, which the database lacks"
            }
            if {[$iterm getNet] ne "NULL"} {
                error "$first/$second is still on [[$iterm getNet] getName]"
            }
            $iterm connect $net
            incr moved_pins
        }
    }
}
foreach item $held {
    $item setDoNotTouch 1
}
puts "flow: [llength $metal_edits] edits, $made nets made, $moved_pins pin changes"

# Route the nets whose pins changed
set changed [changed_nets $start_pins [net_pins]]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: [llength $changed] nets change their pins and are routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_${eco_name}.rpt
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max
set violations [route_violations $report_dir/${eco_name}_drc.rpt]
if {$violations > 0} {
    error "the router left $violations violations, listed in $report_dir/${eco_name}_drc.rpt"
}
set antennas [check_antennas -report_file $report_dir/${eco_name}_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations, listed in $report_dir/${eco_name}_antennas.rpt"
}
puts "flow: routed with no violation and no antenna violation"

# Stop on any cell, fill included, that is not exactly as it was
set now [cell_snapshot]
set added [lmap name [dict keys $now] {expr {[dict exists $start_cells $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $now $name] ? [continue] : $name}}]
set changed_cells [lmap name [dict keys $start_cells] {
    expr {[dict exists $now $name] && [dict get $now $name] ne [dict get $start_cells $name] ? $name : [continue]}
}]
puts "flow: [llength $added] cells added, [llength $removed] removed, [llength $changed_cells] moved or resized"
if {[llength $added] + [llength $removed] + [llength $changed_cells] > 0} {
    error "a metal-only change altered cells: added [lrange $added 0 4], removed [lrange $removed 0 4],\
        moved or resized [lrange $changed_cells 0 4]"
}
check_placement
check_macros
check_supply

# Save
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells $physical_cells] $build_dir/final.v
source $::env(FLOW_DIR)/scan_listing.tcl
