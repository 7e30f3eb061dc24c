# Libraries, constraints and checks of every stage

source $::env(FLOW_DIR)/read_settings.tcl
read_settings common
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# Steps that only the layout tool's own commands do
source $::env(LAYOUT_HOOKS)

# Read every threshold flavor and the SRAMs, at the slow corner unless the stage names more.
# The cell libraries go first, because the first library read sets the units of the constraints.
if {![info exists timing_corners]} {
    set timing_corners slow
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor $threshold_flavors {
        foreach pattern [set ${corner}_liberty_patterns] {
            read_liberty {*}$corner_option $platform_dir/[string map [list @ $flavor] $pattern]
        }
    }
    foreach file [set macro_${corner}_liberty] {
        read_liberty {*}$corner_option $platform_dir/$file
    }
}

# Read the kit's technology and cell views
proc read_views {} {
    global platform_dir tech_lef threshold_flavors cell_lef_pattern macro_lefs
    read_lef $platform_dir/$tech_lef
    foreach flavor $threshold_flavors {
        read_lef $platform_dir/[string map [list @ $flavor] $cell_lef_pattern]
    }
    foreach file $macro_lefs {
        read_lef $platform_dir/$file
    }
}

# Read constraints and stop on any name in them that matches nothing
proc read_constraints {file} {
    global dont_use_cells platform_dir rc_script
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched {}
    foreach query $queries {
        rename ::$query ::unwatched_$query
        proc ::$query {args} [string map [list %QUERY% $query] {
            set found [::unwatched_%QUERY% {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args} {
                return $found
            }
            set options {}
            set patterns {}
            set value_next 0
            foreach word $args {
                if {$value_next} {
                    lappend options $word
                    set value_next 0
                } elseif {$word in {-filter -hsc}} {
                    lappend options $word
                    set value_next 1
                } elseif {[string index $word 0] eq "-"} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {[llength [::unwatched_%QUERY% -quiet {*}$options $pattern]] == 0} {
                    lappend ::unmatched "%QUERY% $pattern"
                }
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unwatched_$query ::$query
    }
    if {$status} {
        error "constraints $file: $message"
    }
    if {[llength $::unmatched] > 0} {
        foreach item $::unmatched {
            puts "flow: constraint matches nothing: $item"
        }
        error "[llength $::unmatched] names in $file match nothing"
    }
    puts "flow: constraints read from $file, every name matched"

    set_dont_use [get_lib_cells $dont_use_cells]
    source $platform_dir/$rc_script
}

# Clock the SRAMs, and their clock gates by the gate's delay more, ahead of the registers, as the
# clock tree will
proc advance_sram_clocks {} {
    global sram_clock_pin sram_clock_advance sram_gate_clock_pin sram_gate_delay
    set pins {}
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/$sram_clock_pin]
            foreach iterm [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend gates [get_pins [[$iterm getInst] getName]/$sram_gate_clock_pin]
                }
            }
        }
    }
    set_clock_latency [expr {-$sram_clock_advance}] $pins
    set_clock_latency [expr {-$sram_clock_advance - $sram_gate_delay}] $gates
    puts "flow: [llength $pins] SRAM clock pins clocked ahead of the registers by $sram_clock_advance ps,\
        [llength $gates] of their gates by [expr {$sram_clock_advance + $sram_gate_delay}] ps"
}

# Stop on an unconstrained endpoint
proc check_constraints {} {
    global report_dir
    set file $report_dir/unconstrained.rpt
    check_setup -verbose -unconstrained_endpoints > $file
    set endpoints {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend endpoints $name
        }
    }
    close $handle
    if {[llength $endpoints] > 0} {
        puts "flow: unconstrained endpoints: [lrange $endpoints 0 19]"
        error "[llength $endpoints] unconstrained endpoints, listed in $file"
    }
    puts "flow: every endpoint is constrained"
}

# Stop on a macro that is unplaced, loose, off the grid, outside the core or on another one
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} {
                break
            }
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
                [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        puts "flow: [join $faults "\nflow: "]"
        error "[llength $faults] illegal macros"
    }
    puts "flow: [llength $macros] macros placed and legal"
}

# Stop on a supply pin without its net, or on a grid that falls apart
proc check_supply {} {
    global supply_net ground_net report_dir
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr loose
                if {$loose <= 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$loose > 0} {
        error "$loose supply pins are unconnected"
    }
    foreach net [list $supply_net $ground_net] {
        check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
    }
    puts "flow: every supply pin is connected and the grid holds together"
}

# Clock arrival at the registers of a clock, SRAMs left out: count, min, mean and max in ps
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        error "no registers on $clock"
    }
    set total 0.0
    foreach value $arrivals {
        set total [expr {$total + $value}]
    }
    set arrivals [lsort -real $arrivals]
    return [list [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
}

# Write the insertion of each clock tree for the clock tree check
proc write_clock_tree_report {} {
    global report_dir
    set report [open $report_dir/clock_tree.txt w]
    puts $report "# Clock arrival at the registers, slow corner, SRAMs left out"
    foreach clock {core_clk cfg_clk} {
        lassign [clock_arrivals $clock] count low mean high
        puts $report [format "clock %s sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f" $clock $count $low $mean $high]
        puts [format "flow: %s insertion %.1f to %.1f ps, mean %.1f ps, %d registers" $clock $low $high $mean $count]
    }
    close $report
}

# Count the spare cells and their area apart from the design's own
proc report_spares {} {
    global spare_prefix
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set spares 0
    set cell_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match ${spare_prefix}* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        }
    }
    puts [format "flow: %d spare cells of %d placed cells (%.2f%%), %.2f of %.2f um2 of cell area" \
        $spares $cells [expr {100.0 * $spares / max($cells, 1)}] $spare_area $cell_area]
    return [list $spares $spare_area]
}

# Report the worst setup and hold slack of each corner and the totals of a stage
proc report_stage_timing {stage} {
    global report_dir timing_corners
    set summary [open $report_dir/${stage}_timing.txt w]
    foreach corner $timing_corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
            puts $summary [format "%s %s worst_ps %.1f" $check $corner $worst]
            puts [format "flow: %s %s worst slack %.1f ps" $corner $check $worst]
        }
    }
    foreach {check delay} {setup max hold min} {
        set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
        puts $summary [format "%s tns_ps %.1f" $check $total]
        puts [format "flow: %s total negative slack %.1f ps" $check $total]
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -digits 1 > $report_dir/${stage}_hold.rpt
}

# Delay or speed up a clock at its root, one buffer at a time, until its mean insertion is within
# the tolerance of the reference clock's. Buffers are taken out from the port end of the chain.
# The loop ends where a step would turn back, since the gap then lies within one buffer's delay.
proc match_clock_insertion {clock reference buffer tolerance update} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set added 0
    set removed 0
    while {$added + $removed < 40} {
        set gap [insertion_gap $clock $reference]
        if {$gap > $tolerance && $removed == 0} {
            insert_buffer -buffer_cell $buffer -net [$root getName] -buffer_name ${clock}_delay -net_name ${clock}_delay
            incr added
        } elseif {$gap < -$tolerance && $added == 0} {
            if {![remove_delay_buffer $clock]} {
                puts [format "flow: %s is %.1f ps later than %s and has no delay buffer left to take out" $clock [expr {-$gap}] $reference]
                break
            }
            incr removed
        } else {
            break
        }
        eval $update
    }
    puts [format "flow: %s delayed by %d more and %d fewer buffers, its mean insertion is %.1f ps from %s's" \
        $clock $added $removed [expr {-$gap}] $reference]
    return [expr {$added - $removed}]
}

# Mean insertion of the reference clock less that of the clock
proc insertion_gap {clock reference} {
    return [expr {[lindex [clock_arrivals $reference] 2] - [lindex [clock_arrivals $clock] 2]}]
}

# Take out the delay buffer at the port end of a clock's chain. Returns 0 if there is none.
proc remove_delay_buffer {clock} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set first ""
    foreach iterm [$root getITerms] {
        if {[string match ${clock}_delay* [[$iterm getInst] getName]]} {
            set first [$iterm getInst]
        }
    }
    if {$first eq "" || [llength [$root getITerms]] != 1} {
        return 0
    }
    set output [[$first findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $first} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    return 1
}

# Trim what the whole buffers of the delay chain leave of the gap. The chain's steps are as long as
# one buffer's delay, about 40 ps at SS, so a clock can stay 20 ps off. A clock that is late loses
# one more buffer, and then the chain's buffers are sized one at a time, and one more buffer of the
# trim cells may join it, whichever brings the gap nearest to zero.
proc trim_clock_insertion {clock reference cells tolerance update} {
    set block [ord::get_db_block]
    set gap [insertion_gap $clock $reference]
    if {abs($gap) <= $tolerance} {
        return
    }
    if {$gap < 0 && [remove_delay_buffer $clock]} {
        eval $update
        set gap [insertion_gap $clock $reference]
    }

    # Try one more buffer of each trim cell
    set root [[$block findBTerm $clock] getNet]
    set best ""
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -net [$root getName] -buffer_name ${clock}_delay -net_name ${clock}_delay
        eval $update
        set trial [insertion_gap $clock $reference]
        if {abs($trial) < abs($gap)} {
            set gap $trial
            set best $cell
        }
        remove_delay_buffer $clock
    }
    if {$best ne ""} {
        insert_buffer -buffer_cell $best -net [$root getName] -buffer_name ${clock}_delay -net_name ${clock}_delay
    }
    eval $update
    set gap [insertion_gap $clock $reference]

    # Size the chain's buffers one at a time
    foreach inst [$block getInsts] {
        if {abs($gap) <= $tolerance} {
            break
        }
        if {![string match ${clock}_delay* [$inst getName]]} {
            continue
        }
        set kept [[$inst getMaster] getName]
        foreach cell $cells {
            if {$cell eq [[$inst getMaster] getName]} {
                continue
            }
            replace_cell [get_cells [$inst getName]] $cell
            eval $update
            set trial [insertion_gap $clock $reference]
            if {abs($trial) < abs($gap)} {
                set gap $trial
                set kept $cell
            }
        }
        replace_cell [get_cells [$inst getName]] $kept
        eval $update
        set gap [insertion_gap $clock $reference]
    }
    puts [format "flow: %s trimmed to %.1f ps from %s's" $clock [expr {-$gap}] $reference]
}
