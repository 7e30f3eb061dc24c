# SRAM clock taps on the register tree

# Farthest an SRAM clock gate may stand from its macro's clock pin, centre to centre, in um
set sram_gate_reach 3.0

# Hold margin of the SRAM inputs in the ECO stage's repairs, in ps. The sign-off's extraction reads the
# SRAM inputs up to 8.1 ps (release 2.1) and 6.8 ps (first 1.2 GHz layout) below the flow's, more than
# the 5 ps that the stage's own margin leaves for it. Another 5 ps stay for the chip's flat timing.
set sram_hold_margin 14.0

# Tree nets of the reference clock with their driver's arrival and place
proc tree_taps {clock} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_*_$clock [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set box [$inst getBBox]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lappend taps [list [$output getNet] $arrival [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    return $taps
}

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

# Find the clock gate at an SRAM's clock pin
proc sram_gate {inst} {
    global sram_clock_pin
    return [net_driver [[$inst findITerm $sram_clock_pin] getNet]]
}

# Find the buffer at the tap end of an SRAM's clock, which drives the gate at its pin
proc tap_buffer {inst} {
    global sram_gate_clock_pin
    return [net_driver [[[sram_gate $inst] findITerm $sram_gate_clock_pin] getNet]]
}

# Delay that the wire from the tap buffer to the gate adds, with the gate's slower response to
# the wire's slew, in ps
proc sram_wire_delay {distance} {
    global sram_wire_slope sram_wire_rc
    return [expr {$sram_wire_slope * $distance + $sram_wire_rc * $distance * $distance}]
}

# Pick the tap within reach, and the count of delay buffers in front of the tap buffer, that clock
# a point nearest to the target. The SRAM's tap buffer and delay buffers stand at the tap, so the
# delay from the tap to the pin is taken as the buffers' and gate's own delay plus the wire's.
# Returns the tap and the count.
proc nearest_tap {taps x y buffers target} {
    global sram_tap_reach sram_delay_limit sram_delay_step
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $sram_tap_reach} {
            continue
        }
        for {set count 0} {$count <= $sram_delay_limit} {incr count} {
            set error [expr {abs($arrival + $count * $sram_delay_step + $buffers + [sram_wire_delay $distance] - $target)}]
            if {$error < $best_error} {
                set best [list $tap $count]
                set best_error $error
            }
        }
    }
    if {$best eq ""} {
        error "no tree net within $sram_tap_reach um of ($x, $y)"
    }
    return $best
}

# Find the delay buffers between an SRAM's tap and its tap buffer, tap end first
proc sram_delay_buffers {inst} {
    set chain {}
    set net [[[tap_buffer $inst] findITerm A] getNet]
    while 1 {
        set driver [net_driver $net]
        if {![string match sram_delay* [$driver getName]]} {
            return $chain
        }
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
}

# Add or take out delay buffers at the tap end of an SRAM's clock until it has the count
proc set_sram_delay {inst count} {
    global sram_delay_cell
    set chain [sram_delay_buffers $inst]
    while {[llength $chain] > $count} {
        set cell [lindex $chain 0]
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $cell} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        set chain [lrange $chain 1 end]
    }
    while {[llength $chain] < $count} {
        set first [lindex [concat $chain [tap_buffer $inst]] 0]
        insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins [$first getName]/A] -buffer_name sram_delay \
            -net_name sram_delay
        set chain [sram_delay_buffers $inst]
    }
}

# Join an SRAM's clock to a tap through a count of delay buffers. They and the tap buffer stand
# beside the tap's driver, so that the tap net itself gains no long wire.
proc join_tap {inst tap count} {
    lassign $tap net arrival x y
    set_sram_delay $inst $count
    set cells [concat [sram_delay_buffers $inst] [tap_buffer $inst]]
    set input [[lindex $cells 0] findITerm A]
    $input disconnect
    $input connect $net
    foreach cell $cells {
        $cell setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $cell setPlacementStatus PLACED
    }
}

# Find the SRAMs, each with the place of its clock pin
proc sram_clock_pins {} {
    global sram_clock_pin
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [[$inst findITerm $sram_clock_pin] getBBox]
            lappend srams [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        }
    }
    return $srams
}

# Measure each SRAM's advance on the register mean and the delay of its buffers and gate, which is
# what remains of the delay from the tap to the pin without the wire's share and the delay
# buffers' planned steps, with the parasitics at hand
proc measure_sram_clocks {srams clock} {
    global sram_clock_pin sram_delay_step
    set mean [lindex [clock_arrivals $clock] 2]
    set figures [dict create]
    foreach entry $srams {
        lassign $entry inst x y
        set name [$inst getName]
        set buffer [tap_buffer $inst]
        set chain [sram_delay_buffers $inst]
        set head [lindex [concat $chain $buffer] 0]
        set arrival [get_property [get_pins $name/$sram_clock_pin] arrival_max_rise]
        set tap_arrival [get_property [get_pins [$head getName]/A] arrival_max_rise]
        set box [$buffer getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}]
        set buffers [expr {$arrival - $tap_arrival - [llength $chain] * $sram_delay_step - [sram_wire_delay $distance]}]
        dict set figures $name [list [expr {$mean - $arrival}] $buffers]
    }
    return $figures
}

# Largest miss of the planned advance among the measured SRAMs
proc sram_advance_miss {figures} {
    global sram_clock_advance
    set worst 0.0
    dict for {name figure} $figures {
        set worst [expr {max($worst, abs([lindex $figure 0] - $sram_clock_advance))}]
    }
    return $worst
}

# Move the tap buffer of each SRAM that misses the planned advance by more than the tolerance
# to the tap and count of delay buffers that the measured delays put nearest to it. Returns the
# count of SRAMs moved.
proc retap_sram_clocks {srams clock figures {tolerance 0.0}} {
    global sram_clock_pin sram_clock_advance sram_delay_step
    set mean [lindex [clock_arrivals $clock] 2]
    set target [expr {$mean - $sram_clock_advance}]
    set taps [tree_taps $clock]
    set moved 0
    foreach entry $srams {
        lassign $entry inst x y
        lassign [dict get $figures [$inst getName]] advance buffers
        if {abs($advance - $sram_clock_advance) <= $tolerance} {
            continue
        }
        lassign [nearest_tap $taps $x $y $buffers $target] tap count
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set aim [expr {$mean - $arrival - $count * $sram_delay_step - $buffers - [sram_wire_delay $distance]}]
        if {$net eq [sram_tap_net $inst] && $count == [llength [sram_delay_buffers $inst]]} {
            puts [format "flow: SRAM %s, %.1f ps ahead, kept on its tap, the nearest at %.1f ps" [$inst getName] $advance $aim]
            continue
        }
        join_tap $inst $tap $count
        incr moved
        puts [format "flow: SRAM %s, %.1f ps ahead, tapped on %s through %d delay buffer%s %.0f um away, aimed at %.1f ps" \
            [$inst getName] $advance [$net getName] $count [expr {$count == 1 ? "" : "s"}] $distance $aim]
    }
    return $moved
}

# Tree net that an SRAM's clock is tapped from
proc sram_tap_net {inst} {
    return [[[lindex [concat [sram_delay_buffers $inst] [tap_buffer $inst]] 0] findITerm A] getNet]
}

# Put each SRAM whose advance is now further from the plan than its best back on the tap and delay
# buffers of its best pass. best holds {miss net count} for each SRAM name. Returns the count of
# SRAMs moved.
proc restore_sram_taps {srams clock figures best} {
    global sram_clock_advance
    set taps [tree_taps $clock]
    set moved 0
    foreach entry $srams {
        set inst [lindex $entry 0]
        lassign [dict get $best [$inst getName]] miss net count
        set now [expr {abs([lindex [dict get $figures [$inst getName]] 0] - $sram_clock_advance)}]
        if {$now <= $miss || ($net eq [sram_tap_net $inst] && $count == [llength [sram_delay_buffers $inst]])} {
            continue
        }
        foreach tap $taps {
            if {[lindex $tap 0] eq $net} {
                join_tap $inst $tap $count
                incr moved
            }
        }
    }
    return $moved
}

# Keep each SRAM's best pass so far: the miss of the planned advance, the tap net and the count of
# delay buffers
proc keep_best_sram_taps {srams figures best} {
    global sram_clock_advance
    foreach entry $srams {
        set inst [lindex $entry 0]
        set miss [expr {abs([lindex [dict get $figures [$inst getName]] 0] - $sram_clock_advance)}]
        if {![dict exists $best [$inst getName]] || $miss < [lindex [dict get $best [$inst getName]] 0]} {
            dict set best [$inst getName] [list $miss [sram_tap_net $inst] [llength [sram_delay_buffers $inst]]]
        }
    }
    return $best
}

# Report how far each SRAM clock pin runs ahead of the register mean of its clock
proc report_sram_advance {clock file} {
    set report [open $file w]
    dict for {name figure} [measure_sram_clocks [sram_clock_pins] $clock] {
        puts $report [format "%s advance_ps %.1f" $name [lindex $figure 0]]
        puts [format "flow: SRAM %s clocked %.1f ps ahead of the register mean" $name [lindex $figure 0]]
    }
    close $report
}

# Stand an SRAM's clock gate in the channel beside its clock pin, on the side that the pin faces
proc place_beside_pin {gate inst} {
    global sram_clock_pin sram_gate_gap
    set pin [[$inst findITerm $sram_clock_pin] getBBox]
    set macro [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set gap [expr {round($sram_gate_gap * 1000)}]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {[$macro xMin] - $gap - $width}]
    } else {
        set x [expr {[$macro xMax] + $gap}]
    }
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# Stand an SRAM's clock gate on the free site of the pin's row nearest the pin and lock it there,
# so that legalization moves the channel registers out of its way rather than the gate off its pin
proc stand_gate_on_site {gate inst} {
    global sram_clock_pin
    set block [ord::get_db_block]
    set pin [[$inst findITerm $sram_clock_pin] getBBox]
    set macro [$inst getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set row ""
    set nearest inf
    set gate_x [lindex [$gate getLocation] 0]
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $middle && $middle < [$box yMax]} {
            set distance [expr {max([$box xMin] - $gate_x, $gate_x - [$box xMax], 0)}]
            if {$distance < $nearest} {
                set nearest $distance
                set row $candidate
            }
        }
    }
    if {$row eq ""} {
        error "no row under the clock pin of [$inst getName]"
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set blocked {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other getPlacementStatus] in {FIXED LOCKED FIRM} && $other ne $gate && [$other_box yMin] < [$box yMax] &&
            [$other_box yMax] > $y} {
            lappend blocked [list [$other_box xMin] [$other_box xMax]]
        }
    }
    set east [expr {[lindex [$gate getLocation] 0] >= [$macro xMax]}]
    set step [expr {$east ? 1 : -1}]
    set index [expr {$east ? int(ceil(double(max($gate_x, [$box xMin]) - [$box xMin]) / $site)) :
        int(floor(double(min($gate_x + $width, [$box xMax]) - $width - [$box xMin]) / $site))}]
    for {set tries 0} {$tries < 200} {incr tries} {
        set x [expr {[$box xMin] + $index * $site}]
        set free 1
        foreach span $blocked {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
            }
        }
        if {$free} {
            break
        }
        incr index $step
    }
    if {!$free} {
        error "no free site beside the clock pin of [$inst getName]"
    }
    $gate setPlacementStatus PLACED
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus LOCKED
}

# Count the hold buffers that the repairs, which name them hold*, put in front of each SRAM's
# inputs, walking back from every input pin but the clock through the chain of them
proc report_sram_hold_buffers {file} {
    global sram_clock_pin
    set report [open $file w]
    set total 0
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set count 0
        set covered 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $sram_clock_pin || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            set chain 0
            while 1 {
                set driver ""
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq "" || ![string match hold* [$driver getName]]} {
                    break
                }
                incr chain
                set net [[$driver findITerm A] getNet]
            }
            incr count $chain
            incr covered [expr {$chain > 0}]
        }
        puts $report [format "%s hold_buffers %d pins_with_hold %d" [$inst getName] $count $covered]
        incr total $count
    }
    puts $report "total hold_buffers $total input_pins $pins"
    close $report
    puts "flow: $total hold buffers in front of $pins SRAM inputs"
}

# Lock each SRAM clock gate where it stands, or free it for legalization. The setup repair moves
# unlocked cells along late paths and off sagging rails, and took six gates 5 to 16 um from their
# pins in release 2.1. A gate under set_dont_touch is still moved.
proc set_sram_gate_status {srams status} {
    foreach entry $srams {
        [sram_gate [lindex $entry 0]] setPlacementStatus $status
    }
    puts "flow: [llength $srams] SRAM clock gates [string tolower $status]"
}

# Write each SRAM clock gate's distance from its macro's clock pin (centres, Manhattan) and from
# the macro's edge, and count the gates beyond the reach
proc report_sram_gates {srams file} {
    global sram_gate_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set report [open $file w]
    set far 0
    foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
        lassign $entry inst x y
        set gate [sram_gate $inst]
        set box [$gate getBBox]
        set gate_x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        set gate_y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        set macro [$inst getBBox]
        set gap_x [expr {max(0, [$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])}]
        set gap_y [expr {max(0, [$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])}]
        set within [expr {$distance <= $sram_gate_reach}]
        incr far [expr {!$within}]
        puts $report [format "%s gate %s x_um %.3f y_um %.3f pin_um %.2f edge_um %.2f status %s %s" [$inst getName] \
            [$gate getName] $gate_x $gate_y $distance [expr {($gap_x + $gap_y) / double($dbu)}] \
            [$gate getPlacementStatus] [expr {$within ? "pass" : "FAIL"}]]
        puts [format "flow: SRAM %s clock gate %.2f um from its clock pin" [$inst getName] $distance]
    }
    puts $report "reach_um $sram_gate_reach gates [llength $srams] beyond $far"
    close $report
    return $far
}

# Aim the repairs at the SRAM hold margin on the SRAM inputs and at the stage's own margin elsewhere,
# by raising the hold uncertainty at the SRAM clock pins by the difference. A pin's uncertainty
# replaces its clock's and outlives a new reading of the constraints, so the pins' own is taken
# off and the clock's is read off an input's slack with the pins' set to 0.
proc widen_sram_hold_margin {stage_margin} {
    global sram_clock_pin sram_hold_margin
    set clock_pins {}
    set probe ""
    foreach entry [sram_clock_pins] {
        set inst [lindex $entry 0]
        lappend clock_pins [get_pins [$inst getName]/$sram_clock_pin]
        foreach iterm [$inst getITerms] {
            if {$probe eq "" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $sram_clock_pin
                    && [$iterm getNet] ne "NULL"} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {abs([get_property $pin slack_min]) < 1e6} {
                    set probe $pin
                }
            }
        }
    }
    if {$probe eq ""} {
        error "no timed SRAM input to read the hold uncertainty from"
    }
    set extra [expr {$sram_hold_margin - $stage_margin}]
    unset_clock_uncertainty -hold $clock_pins
    set slack [get_property $probe slack_min]
    set_clock_uncertainty -hold 0 $clock_pins
    set uncertainty [expr {[get_property $probe slack_min] - $slack}]
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pins
    set change [expr {$slack - [get_property $probe slack_min]}]
    if {abs($change - $extra) > 0.01} {
        error [format "SRAM hold uncertainty moved [get_full_name $probe] by %.2f ps, not %.2f" $change $extra]
    }
    puts [format "flow: SRAM inputs repaired to %.1f ps of hold, their clock pins' uncertainty raised from %.1f to %.1f ps" \
        $sram_hold_margin $uncertainty [expr {$uncertainty + $extra}]]
}

# Write the hold slack of every timed SRAM input at one corner, worst first
proc report_sram_input_hold {corner file} {
    global sram_clock_pin
    set pins {}
    foreach entry [sram_clock_pins] {
        set inst [lindex $entry 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $sram_clock_pin && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set paths [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -sort_by_slack]
    set report [open $file w]
    foreach path $paths {
        puts $report [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $report
    if {[llength $paths] == 0} {
        error "no hold path ends at an SRAM input"
    }
    set worst [lindex $paths 0]
    puts [format "flow: %d of %d SRAM inputs timed for hold at %s, worst %.2f ps at %s" [llength $paths] [llength $pins] \
        $corner [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
