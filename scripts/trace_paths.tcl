# Port paths of a signed-off layout

# Read the sign-off's views of one corner
set folder $::env(TRACE_SIGNOFF)
set corner $::env(TRACE_CORNER)
set script [open $folder/timing/func/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
    error "no library list in $folder/timing/func/$corner/sta.tcl"
}
# The sign-off's own copies of the sequential views stand in its folder, which may have moved
foreach library $libraries {
    set library [string trim $library \"]
    regsub {^.*/liberty/} $library $folder/liberty/ library
    read_liberty $library
}
read_db $folder/layout/final.odb
read_spef $folder/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
sta::set_analysis_type_cmd on_chip_variation

# Report the worst paths from the given ports, with the clock paths expanded
set ports [get_ports $::env(TRACE_PORTS)]
report_checks -from $ports -path_delay $::env(TRACE_SIDE) -format full_clock_expanded -fields {cap slew input_pins} \
    -digits 1 -group_path_count 1
