# Port branch report

# Time SS, TT and FF in one session, the SRAMs' one view serving all three
source $::env(FLOW_DIR)/read_settings.tcl
read_settings common
set timing_corners {slow typical fast}
set typical_liberty_patterns [string map {_SS_ _TT_} $slow_liberty_patterns]
set macro_typical_liberty $macro_slow_liberty
read_settings cts
read_settings route
set timing_corners {slow typical fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/port_clocks.tcl

# Read the layout with the built tree, on extracted wires once it is routed
read_db $::env(PORT_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Take the parasitics again once the constraints are read, which drops the estimates. The port
# budgets count from the reference register that the first parasitics give.
proc port_parasitics {routed} {
    global platform_dir extraction_rules clock_wire_layer
    if {$routed} {
        set_extraction_rules_file $platform_dir/$extraction_rules
        extract_for_timing
    } else {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
}
port_parasitics $routed
read_constraints $::env(SDC)
port_parasitics $routed
puts "flow: [file tail $::env(PORT_DB)] timed on [expr {$routed ? {extracted} : {estimated}}] wires"

# Count the cells that hold repair put on a port's input paths, walking forward from each input
# pin through logic up to the registers
proc port_hold_cells {prefix} {
    global sequential_pattern
    set block [ord::get_db_block]
    set cells {}
    foreach term [$block getBTerms] {
        if {![string match $prefix* [$term getName]] || [$term getIoType] ne "INPUT"} {
            continue
        }
        set nets [list [$term getNet]]
        set seen {}
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || $inst in $seen || [regexp $sequential_pattern [[$inst getMaster] getName]] ||
                    [[$inst getMaster] isBlock]} {
                    continue
                }
                lappend seen $inst
                if {[string match hold* [$inst getName]] && $inst ni $cells} {
                    lappend cells $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [llength $cells]
}

# Worst slack of the paths that the options select
proc port_slack {delay corner options} {
    set paths [find_timing_paths {*}$options -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Write the branches' arrivals against the register mean, their hold cells and the port slacks
read_settings scan
set means [port_means]
set report [open $report_dir/port_branches.txt w]
puts $report "# Port registers against the core_clk register mean, midway between early and late, in ps"
puts $report "# layout [file tail $::env(PORT_DB)], [expr {$routed ? {extracted} : {estimated}}] wires"
dict for {corner mean} $means {
    puts $report [format "mean %s %.1f" $corner $mean]
}
puts $report "reference [get_full_name [lindex [at_mean_arrival $reference_clock] end]]"
foreach {port gates registers gate_advance register_advance} $port_branches {
    set groups [dict create]
    foreach gate [port_instances [concat {*}$gates]] {
        dict lappend groups gated {*}[registers_below $gate]
    }
    dict set groups direct [lmap inst [port_instances $registers] {get_pins [$inst getName]/CLK}]
    dict for {group pins} $groups {
        dict for {corner figures} [port_offsets $pins $means] {
            lassign $figures least average largest
            set line [format "branch %s %s %s registers %d min %.1f mean %.1f max %.1f" $port $group $corner [llength $pins] \
                $least $average $largest]
            puts $report $line
            puts "flow: $line"
        }
    }
    set line "hold_cells ${port}_ [port_hold_cells ${port}_]"
    puts $report $line
    puts "flow: $line"
}

# Port slacks, setup at SS and hold at FF
set checks {
    fill_tready_from_ready {-from u_fill_port.ready$_DFF_P_/CLK -to fill_tready}
    fill_tready_from_reset {-from u_core_reset.copy[1]$_DFF_P_/CLK -to fill_tready}
    fill_tvalid {-from fill_tvalid}
    fill_data {-from {fill_tdata[*] fill_tlast fill_tuser[*]}}
    kern_tready {-to kern_tready}
    kern_inputs {-from {kern_tvalid kern_tdata[*] kern_tlast kern_tuser[*]}}
    out_outputs {-to {out_tvalid out_tdata[*] out_tlast out_tuser[*]}}
    out_tready {-from out_tready}
}
foreach {name options} $checks {
    set line [format "slack %s setup_slow %s hold_fast %s" $name [port_slack max slow $options] [port_slack min fast $options]]
    puts $report $line
    puts "flow: $line"
}
close $report
