# Scan stitch stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/read_settings.tcl
read_settings place
read_settings floorplan

# Read the global placement
read_db $build_dir/place.odb
read_constraints $::env(SDC)
advance_sram_clocks
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Stitch the chains
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Buffer scan enable like any other net. Its case analysis in func hides its load from repair,
# so it is lifted for repair and the constraints are read again afterwards.
unset_case_analysis [get_ports $scan_enable_port]

# Put a buffer at every port that switches. The port buffers leave out inputs under case
# analysis, so scan_mode gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer
set mode_net [[[ord::get_db_block] findBTerm $scan_mode_port] getNet]
insert_buffer -buffer_cell $port_buffer -net [$mode_net getName] -buffer_name ${scan_mode_port}_buffer \
    -net_name ${scan_mode_port}_buffered

# Join each port buffer whose pin has a region to it, so that it stands between the pin and the
# region's gates
set port_buffers 0
foreach entry $port_regions {
    lassign $entry name pins
    set group [[ord::get_db_block] findGroup port_$name]
    foreach pin $pins {
        foreach iterm [[[[ord::get_db_block] findBTerm $pin] getNet] getITerms] {
            $group addInst [$iterm getInst]
            incr port_buffers
        }
    }
}
puts "flow: $port_buffers port buffers joined to their port regions"

# Repair slew and load
estimate_parasitics -placement
repair_design
read_constraints $::env(SDC)
advance_sram_clocks

# Add the spare islands, after the stitch so that no spare flop joins a chain
source $::env(FLOW_DIR)/spares.tcl
global_connect

# Legalize and check
detailed_placement
check_placement
check_macros
check_supply

# Lock the spares where legalization put them, and stop on an island that it spread out
set spread [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        set island [lindex [split [string range [$inst getName] [string length $spare_prefix] end] _] 0]
        if {![dict exists $spread $island]} {
            dict set spread $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
        lassign [dict get $spread $island] left bottom right top count
        dict set spread $island [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}] [incr count]]
    }
}
set report [open $report_dir/spares.txt w]
set wide {}
dict for {island box} $spread {
    lassign $box left bottom right top count
    set across [expr {max($right - $left, $top - $bottom) / 1000.0}]
    set line [format "island %s cells %d x_um %.3f y_um %.3f width_um %.3f height_um %.3f" $island $count \
        [expr {($left + $right) / 2000.0}] [expr {($bottom + $top) / 2000.0}] [expr {($right - $left) / 1000.0}] \
        [expr {($top - $bottom) / 1000.0}]]
    puts $report $line
    puts "flow: $line"
    if {$across > $spare_spread} {
        lappend wide $island
    }
}
close $report
if {[llength $wide] > 0} {
    error "legalization spread the spare islands $wide over more than $spare_spread um"
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_spares

# Save
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
