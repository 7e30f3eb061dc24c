# Scan chain stitch by location

source $::env(FLOW_DIR)/read_settings.tcl
read_settings scan
set block [ord::get_db_block]
set source_cache [dict create]

# Trace a net back through buffers and clock gates to the input port that drives it
proc source_port {net} {
    global clock_gate_pattern buffer_pattern source_cache
    set start $net
    if {[dict exists $source_cache $start]} {
        return [dict get $source_cache $start]
    }
    set port ""
    while {$net ne "NULL"} {
        set inputs [lmap term [$net getBTerms] {expr {[$term getIoType] eq "INPUT" ? [$term getName] : [continue]}}]
        if {[llength $inputs] > 0} {
            set port [lindex $inputs 0]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $clock_gate_pattern $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $buffer_pattern $master] && [$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set source_cache $start $port
    return $port
}

# Order a group of flops up its west half and down its east half, in bands of alternating direction
proc snake {flops} {
    global stitch_band
    set points {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set points [lsort -real -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set order {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
        set keyed {}
        foreach point $part {
            lassign $point flop x y
            set band [expr {int(floor($y / $stitch_band))}]
            set sweep [expr {($band % 2 == 0) == ($direction > 0) ? $x : -$x}]
            lappend keyed [list $flop [expr {$direction * $band}] $sweep]
        }
        foreach point [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# Sort the scan flops by the clock port that reaches them
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend flops_by_clock [source_port [[$inst findITerm CLK] getNet]] $inst
}
dict for {clock flops} $flops_by_clock {
    puts "flow: [llength $flops] scan flops on clock port '$clock'"
    if {![dict exists $chain_clocks $clock]} {
        error "scan flops on '$clock', which has no chains"
    }
}

# Split each clock's flops into chains of equal length from west to east
set chains {}
dict for {clock count} $chain_clocks {
    set flops [dict get $flops_by_clock $clock]
    set points {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend points [list $flop [expr {[$box xMin] + [$box xMax]}]]
    }
    set flops [lmap point [lsort -integer -index 1 $points] {lindex $point 0}]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend chains [list $clock [snake [lrange $flops $first $last]]]
    }
}
if {[llength $chains] != $chain_count} {
    error "[llength $chains] chains planned, $chain_count wanted"
}

# Find the flops whose value reset sets. With scan_mode at 1 the synchronizers pass the port
# resets straight through, so holding the reset ports low shows every D input that reset forces.
# A flop behind a clock gate counts only if reset also opens the gate.
set_case_analysis 1 [get_ports $scan_mode_port]
foreach port $reset_ports {
    set_case_analysis 0 [get_ports $port]
}
proc reset_sets {flop} {
    global clock_gate_pattern reset_ports
    if {[source_port [[$flop findITerm D] getNet]] in $reset_ports} {
        return 0
    }
    if {[sta::pin_sim_logic_value [get_pins [$flop getName]/D]] ni {0 1}} {
        return 0
    }
    set clock_net [[$flop findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
            return [expr {[sta::pin_sim_logic_value [get_pins [$inst getName]/ENA]] eq "1"}]
        }
    }
    return 1
}

# End each chain on a flop that reset sets, so that scan_out is known after reset. The member
# nearest to the end of the chain is moved there. A chain without one takes the nearest such flop
# of another chain on its clock. A synchroniser's first stage never ends a chain, where a capture
# would take a metastable value.
sta::find_logic_constants
set settable [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] clock flops
    dict set settable $index [lmap flop $flops {expr {[reset_sets $flop] ? $flop : [continue]}}]
}
proc distance {first second} {
    set one [$first getBBox]
    set two [$second getBBox]
    return [expr {abs([$one xMin] - [$two xMin]) + abs([$one yMin] - [$two yMin])}]
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] clock flops
    set last [lindex $flops end]
    if {$last in [dict get $settable $index]} {
        set chosen $last
    } elseif {[llength [dict get $settable $index]] > 0} {
        set chosen [lindex [dict get $settable $index] end]
        set position [lsearch -exact $flops $chosen]
        set flops [lreplace $flops $position $position]
        lappend flops $chosen
    } else {
        set chosen ""
        set best 0
        for {set other 0} {$other < [llength $chains]} {incr other} {
            lassign [lindex $chains $other] other_clock other_flops
            if {$other_clock ne $clock || [llength [dict get $settable $other]] < 2} {
                continue
            }
            foreach flop [lrange [dict get $settable $other] 0 end-1] {
                if {$chosen eq "" || [distance $flop $last] < $best} {
                    set chosen $flop
                    set best [distance $flop $last]
                    set donor $other
                }
            }
        }
        if {$chosen eq ""} {
            error "chain $index has no flop that reset sets, and no other chain on $clock can give one"
        }
        lassign [lindex $chains $donor] donor_clock donor_flops
        set position [lsearch -exact $donor_flops $chosen]
        lset chains $donor [list $donor_clock [lreplace $donor_flops $position $position]]
        dict set settable $donor [lsearch -all -inline -not -exact [dict get $settable $donor] $chosen]
        lappend flops $chosen
        puts "flow: chain $index takes [$chosen getName] from chain $donor"
    }
    lset chains $index [list $clock $flops]
    puts "flow: chain $index ends on [$chosen getName], which reset sets"
}
unset_case_analysis [get_ports $scan_mode_port]
foreach port $reset_ports {
    unset_case_analysis [get_ports $port]
}

# Stitch scan_in, SI to QN along each chain, and scan_out
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set listing [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set in_term [$block findBTerm "$scan_in_port\[$index\]"]
    set out_term [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "the netlist has no $scan_in_port\[$index\] or $scan_out_port\[$index\]"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $in_term connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[incr ::scan_links]"]
            $output connect $net
        }
        puts $listing "$index $clock [$flop getName]"
    }

    # Hand scan_out over to the last flop through an AND gate with scan enable, which holds the
    # port at 0 in functional use as the RTL does, and drop the tie and buffers that drove it
    set old [$out_term getNet]
    $out_term disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$gate findITerm Y] connect $out_net
    $out_term connect $out_net
    set pin_box [[lindex [$out_term getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
    $gate setPlacementStatus PLACED
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > 0 || [llength $drivers] != 1} {
            break
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $buffer_pattern $master] && ![regexp $tie_pattern $master]} {
            break
        }
        set next [expr {[$inst findITerm A] ne "NULL" ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
    puts "flow: chain $index on $clock, [llength $flops] flops"
    incr index
}
close $listing
