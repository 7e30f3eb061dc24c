# Floorplan stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(SDC)
check_constraints

# Lay out die, core and rows from the plan
source $build_dir/floorplan_plan.tcl
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $site
source $platform_dir/$tracks_script

# Place and fix the macros
foreach macro $plan_macros {
    lassign $macro role name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts "flow: macro $role at $x $y $orient ($name)"
}
check_macros

# Cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $plan_halo -halo_width_y $plan_halo

# Place the pins
foreach pin $plan_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

# Build the grid and swap the flops
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
check_supply
report_design_area

# Save
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
