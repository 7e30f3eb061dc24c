# Scan chain stitch by location

source $::env(FLOW_DIR)/settings/scan.tcl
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

# Move a synchroniser's first stage off the end of its chain, where a capture would take a metastable value
set reset_first {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] clock flops
    set last [lindex $flops end]
    if {[source_port [[$last findITerm D] getNet]] in $reset_ports} {
        set flops [linsert [lrange $flops 0 end-1] end-1 $last]
        lset chains $index [list $clock $flops]
        lappend reset_first [$last getName]
    }
}
if {[llength $reset_first] > 0} {
    puts "flow: moved synchroniser first stages off chain ends: $reset_first"
}

# Stitch scan_in, SI to QN along each chain, and scan_out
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

    # Hand scan_out over to the last flop and drop the tie and buffers that drove it
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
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
