# Libraries, constraints and checks of every stage

source $::env(FLOW_DIR)/settings/common.tcl
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# Read the slow corner of every threshold flavor and of the SRAMs
foreach flavor $threshold_flavors {
    foreach pattern $slow_liberty_patterns {
        read_liberty $platform_dir/[string map [list @ $flavor] $pattern]
    }
}
foreach file $macro_slow_liberty {
    read_liberty $platform_dir/$file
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

# Clock the SRAMs ahead of the registers, as the clock tree will
proc advance_sram_clocks {} {
    global sram_clock_pin sram_clock_advance
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/$sram_clock_pin]
        }
    }
    set_clock_latency [expr {-$sram_clock_advance}] $pins
    puts "flow: [llength $pins] SRAM clock pins clocked ahead of the registers by $sram_clock_advance ps"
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
