# Functional ECO stage

source $::env(FLOW_DIR)/eco_change/settings.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/read_settings.tcl
read_settings place
read_settings scan
source $::env(FLOW_DIR)/eco_change/edit.tcl
source $::env(ECO_CONE)

# Read the routed start layout and the ends that failed there
read_db $::env(ECO_START)
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_extraction_rules_file $platform_dir/$extraction_rules
read_constraints $::env(SDC)
set start_cells [cell_snapshot]
set before_func [read_ends $report_dir/${eco_name}_before_func_ends.txt]
set before_shift [read_ends $report_dir/${eco_name}_before_shift_ends.txt]

# Round 1, the change. Resolve every source of the cone before any edit, make the new cells
# and nets, and move the changed inputs to their new sources.
open_round
set new_nets [dict create]
foreach gate $eco_add {
    lassign $gate name master inputs outputs
    foreach {pin net} $outputs {
        dict set new_nets $net [odb::dbNet_create $block $net]
    }
}
set connections {}
foreach gate $eco_add {
    lassign $gate name master inputs outputs
    foreach {pin source} $inputs {
        lappend connections [list $name $pin [source_net $source $new_nets]]
    }
}
set heads {}
set by_source [dict create]
foreach sink $eco_sinks {
    lassign $sink where source
    lassign $where kind value
    dict lappend by_source $source [expr {$kind eq "port" ? "port:$value" : [join $value /]}]
}
foreach sink $eco_sinks {
    lassign $sink where source
    lassign $where kind value
    if {$kind eq "port"} {
        set term [$block findBTerm $value]
        if {$term eq "NULL"} {
            error "the database has no port $value, which changes"
        }
    } else {
        lassign $value name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the database has no cell $name, whose input $pin changes"
        }
        set term [$inst findITerm $pin]
    }
    set head [sink_head $term [dict get $by_source $source] $eco_dead]
    lappend heads [list $head [source_net $source $new_nets] [expr {$head ne $term}]]
}

# Make the cells and connect them
foreach gate $eco_add {
    lassign $gate name master inputs outputs
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot make $name of $master"
    }
    foreach {pin net} $outputs {
        [$cell findITerm $pin] connect [dict get $new_nets $net]
    }
}
foreach connection $connections {
    lassign $connection name pin net
    [[$block findInst $name] findITerm $pin] connect $net
}

# Move the changed inputs, or the buffers in front of them, to the new sources
set lost {}
set kept_buffers 0
foreach item $heads {
    lassign $item head net buffered
    set old [$head getNet]
    incr kept_buffers $buffered
    if {$old ne "NULL" && $old ne $net} {
        lappend lost [$old getName]
        $head disconnect
    }
    $head connect $net
}
puts "flow: [llength $eco_add] cells made, [llength $heads] changed inputs and ports moved, $kept_buffers of\
    them through the buffers in front of them"

# Sweep the cells that drive nothing now
set swept [sweep_dead [lsort -unique $lost]]
set swept_names [lmap item $swept {lindex $item 0}]
set missing [lmap name $eco_dead {expr {$name in $swept_names ? [continue] : $name}}]
set layout_only [lmap name $swept_names {expr {$name in $eco_dead ? [continue] : $name}}]
puts "flow: [llength $swept] dead cells removed, [llength $layout_only] of them added by the layout"
if {[llength $missing] > 0} {
    error "[llength $missing] cells that the cone lists as dead still drive loads or are gone: $missing"
}

# Place the new cells near the cells that they connect to
set names [lmap gate $eco_add {lindex $gate 0}]
place_at_targets [new_cell_targets $names]
legalize_new $names

# Delay scan_en behind its port buffer only when ECO_SCAN_EN_DELAY is set. Release 1.1 took this
# step to mend the shift hold of its start layout, and another change need not.
if {[info exists ::env(ECO_SCAN_EN_DELAY)] && $::env(ECO_SCAN_EN_DELAY) ne ""} {
    source $::env(FLOW_DIR)/eco_change/scan_en.tcl
    set before [llength [$block getInsts]]
    delay_scan_enable $scan_enable_port
    puts "flow: scan_en delay added [expr {[llength [$block getInsts]] - $before}] cells"
}
close_round change

# Time func on extracted wires and mend what the change broke
extract_for_timing
read_constraints $::env(SDC)
report_stage_timing ${eco_name}_func
mend_broken_ends $before_func func

# Time scan shift, whose constraints take the place of the functional ones, and mend what the
# change broke
set_mode shift
read_constraints $::env(SHIFT_SDC)
extract_for_timing
report_stage_timing ${eco_name}_shift
mend_broken_ends $before_shift shift

# Check
lassign [moved_cells $start_cells] moved resized
puts "flow: [llength $moved] cells of the start layout moved, [llength $resized] resized"
if {[llength $moved] > 0} {
    error "[llength $moved] cells of the start layout moved"
}
check_placement
check_macros
check_supply

# Save
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells $physical_cells] $build_dir/final.v
source $::env(FLOW_DIR)/scan_listing.tcl
