# Power grid

source $::env(FLOW_DIR)/read_settings.tcl
read_settings pdn

# Join every supply pin to its net
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Lay rails, straps and the mesh over the core
lassign $rail_layers rail_lower rail_upper
lassign $mesh_layers mesh_lower mesh_upper
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_pin_layer
add_pdn_stripe -grid core -layer $rail_lower -width $rail_width -followpins
add_pdn_stripe -grid core -layer $rail_upper -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $mesh_lower -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer $mesh_upper -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list $rail_upper $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $mesh_lower] -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch $stack_cut_pitch

# Strap the SRAMs' supply pins up to the mesh
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $sram_halo
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list $sram_pin_layer $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $mesh_lower] -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows

# Build the grid
pdngen
