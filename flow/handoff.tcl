# Hand-off views

# Load the libraries of one corner alone. With several corners in a session, the fast model
# would take the slow corner's clock-to-output.
set timing_corners [list $::env(HANDOFF_CORNER)]
source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/final.odb

# Time the inputs of a gate one at a time, as the sign-off's timer does. Inputs that carry one
# signal and switch together gave axil_rready a hold arc 12.6 ps above the block's worst path.
time_inputs_singly

# The views carry the part's name, which the database cannot take, so the abstract and the netlist
# are renamed from the block's name after they are written
set cell $::env(HANDOFF_CELL)

# Rename the block in the lines of a written view that match a pattern of the block's name
proc rename_view {path pattern} {
    global top cell
    if {$cell eq $top} {
        return
    }
    set channel [open $path]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set count 0
    set renamed {}
    foreach line $lines {
        if {[regexp [string map [list @ $top] $pattern] $line]} {
            set line [regsub [string map [list @ $top] {\m@\M}] $line $cell]
            incr count
        }
        lappend renamed $line
    }
    if {$count == 0} {
        error "handoff: no line of $path names $top"
    }
    set channel [open $path w]
    puts $channel [join $renamed \n]
    close $channel
    puts "flow: $count lines of $path renamed from $top to $cell"
}

# Write the abstract, which is the same at every corner
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    rename_view $::env(HANDOFF_LEF) {^\s*(MACRO|FOREIGN|END)\s+@(\s|;|$)}
    puts "flow: abstract written to $::env(HANDOFF_LEF)"
}

# Read the parasitics of the final layout. The kit's rules hold a single model, so every corner
# reads the same extraction.
read_spef $::env(HANDOFF_SPEF)
puts "flow: parasitics read from $::env(HANDOFF_SPEF)"

# Read the constraints of the model's mode. Its SDC has no driving cells, which a timing model can
# count into every arc from the clock ports. The parasitics are read again after it, because a
# port load set after them is timed wrongly until they are read again.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Report the slack that the model is built on
foreach {check delay} {setup max hold min} {
    puts [format "flow: %s %s worst %s slack %.1f ps" $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $check \
        [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
}

# Write the timing model
set library [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
write_timing_model -library_name $library -cell_name $cell $::env(HANDOFF_LIBERTY)
puts "flow: timing model $library written to $::env(HANDOFF_LIBERTY)"

# Write the netlist without fill, decap and tap cells, which have no timing view. They are taken
# out of this session's copy of the design only.
if {[info exists ::env(HANDOFF_NETLIST)]} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    write_verilog $::env(HANDOFF_NETLIST)
    rename_view $::env(HANDOFF_NETLIST) {^\s*module\s+@\s*\(}
    puts "flow: netlist written to $::env(HANDOFF_NETLIST) without $removed fill, decap and tap cells"
}
