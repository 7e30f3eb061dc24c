# Hand-off read-back

# Load one corner's libraries, as the views were written
set timing_corners [list $::env(HANDOFF_CORNER)]
source $::env(FLOW_DIR)/load.tcl

# Time the inputs of a gate one at a time, as the sign-off's timer and the model's writer do
time_inputs_singly

set role $::env(HANDOFF_ROLE)
set out $::env(HANDOFF_OUT)
file mkdir $out
set summary [open $out/summary.txt w]

# List the cells that have a timing view, then link the block's netlist, or the timing model in
# a netlist of one instance
if {$role eq "block"} {
    read_views
    set masters [open $out/masters.txt w]
    foreach cell [get_lib_cells */*] {
        puts $masters [get_name $cell]
    }
    close $masters
    read_verilog $::env(HANDOFF_NETLIST)
    set design $::env(HANDOFF_CELL)
} else {
    read_lef $platform_dir/$tech_lef
    read_lef $::env(HANDOFF_LEF)
    read_liberty $::env(HANDOFF_LIBERTY)
    read_verilog $::env(HANDOFF_WRAPPER)
    set design $::env(HANDOFF_CELL)_model
}
if {[catch {link_design $design} message]} {
    puts $summary "link failed"
    close $summary
    error "readback: $design does not link: $message"
}
puts $summary "link passed"

# Count instances without a timing view
set instances [get_cells *]
set unknown 0
foreach inst $instances {
    if {[get_property $inst liberty_cell] eq ""} {
        incr unknown
        puts "readback: [get_full_name $inst] ([get_property $inst ref_name]) has no timing view"
    }
}
puts $summary "instances [llength $instances]"
puts $summary "unknown $unknown"
puts "readback: $design linked, [llength $instances] instances, $unknown without a timing view"

# Read the parasitics and count loaded nets that they leave out. A driver whose net has no
# load, such as an unused SRAM read bit, needs none.
if {$role eq "block"} {
    read_spef $::env(HANDOFF_SPEF)
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set loaded 0
    set unloaded 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {[llength $net] > 0} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        }
        if {[llength $loads] > 0} {
            incr loaded
            puts "readback: $name drives [llength $loads] loads and has no parasitics"
        } else {
            incr unloaded
        }
    }
    puts $summary "unannotated_loaded $loaded"
    puts $summary "unannotated_unloaded $unloaded"
    puts "readback: parasitics leave out $loaded loaded and $unloaded unloaded drivers"
}

# Read the constraints. The SPEF is read again after them, because a load that they set after
# the parasitics is timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
if {$role eq "block"} {
    read_spef $::env(HANDOFF_SPEF)
}

# Write the load that each input puts on its driving cell, port wire and pins together, which the
# model must give as its pin capacitance
if {$role eq "block"} {
    set loads [open $out/port_loads.txt w]
    foreach port [all_inputs] {
        with_output_to_variable text {report_net -digits 4 [get_nets -of_objects $port]}
        if {[regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            puts $loads "[get_full_name $port] $low [expr {$high eq "" ? $low : $high}]"
        }
    }
    close $loads
}

# Trace the scan chains of the netlist into this session's folder
if {$role eq "block"} {
    set report_dir $out
    source $::env(FLOW_DIR)/scan_listing.tcl
}

# List the worst slack between registers of the two clocks, in each direction
if {$role eq "block"} {
    foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
        foreach side {max min} {
            set found [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
                -path_delay $side]
            if {[llength $found] > 0} {
                puts $summary [format "crossing %s %s %s %.3f" $from $to $side [get_property [lindex $found 0] slack]]
            }
        }
    }
}

# Report the worst path through every port but the clocks, for each edge and side, once into or
# out of the registers and once straight between ports, such as scan_en through the scan_out
# gates. The two are taken apart because the block counts a port's external delay from the mean
# clock arrival and the model from its clock pin, which can make either one the worst. The
# reconvergence credit is turned off, because it differs from register to register behind the
# reference pin of an output delay, so that the worst path to an output would not always be its
# longest or shortest one, which the model's arcs give.
set ::sta_crpr_enabled 0
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set launch {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict lappend launch [get_full_name $clock] $pin
    }
}
set limit [expr {[llength [all_outputs]] + 1}]
set paths [open $out/paths.txt w]
set reported 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
        foreach side {max min} {
            set format [list -path_delay $side -format full_clock_expanded -fields {slew} -digits 3]

            # From an input, take each capture clock's worst end that is no port, which stands
            # among one end more than there are outputs. To an output, start at each launch
            # clock's registers.
            set routes {}
            if {$direction eq "input"} {
                foreach path [find_timing_paths $option $port -path_delay $side -group_path_count $limit \
                        -endpoint_path_count 1 -sort_by_slack] {
                    set end [get_property $path endpoint]
                    set clock [get_property $path endpoint_clock]
                    set group [expr {[llength $clock] > 0 ? [list -path_group [get_full_name $clock]] : {}}]
                    set clock [expr {[llength $clock] > 0 ? [get_full_name $clock] : "unclocked"}]
                    if {[string first / [get_full_name $end]] >= 0 && ![dict exists $routes internal:$clock]} {
                        dict set routes internal:$clock [list -to $end {*}$group]
                    }
                }
                dict set routes through [list -to [all_outputs]]
            } else {
                dict for {clock pins} $launch {
                    dict set routes internal:$clock [list -from $pins]
                }
                dict set routes through [list -from $data_inputs]
            }

            # Report each route. A path under a maximum delay stands in no clock's group.
            dict for {route restriction} $routes {
                with_output_to_variable text {report_checks $option $port {*}$restriction {*}$format}
                if {[string match "*No paths found*" $text] && "-path_group" in $restriction} {
                    with_output_to_variable text {report_checks $option $port {*}[lrange $restriction 0 1] \
                        {*}$format}
                }
                puts $paths "readback: path $name $direction $edge $side $route"
                puts $paths $text
                incr reported
            }
        }
    }
}
close $paths
puts $summary "reports $reported"
close $summary
puts "readback: $reported port paths reported in $out/paths.txt"
