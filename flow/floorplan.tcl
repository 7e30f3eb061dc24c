# Floorplan stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/read_settings.tcl
read_settings floorplan

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(SDC)
check_constraints

# Lay out die, core and rows from the plan
source $build_dir/floorplan_plan.tcl
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $site
source $platform_dir/$tracks_script

# Place and fix the macros
foreach macro $plan_macros {
    lassign $macro role name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts "flow: macro $role at $x $y $orient ($name)"
}
check_macros

# Cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $plan_halo -halo_width_y $plan_halo

# Place the pins
foreach pin $plan_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

# Build the grid and swap the flops
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

# Find the bank pairs by their macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp -nocase -- $bank_pair_pattern [$inst getName] -> pair]} {
        dict lappend pairs $pair $inst
    }
}
if {[dict size $pairs] != 3} {
    error "bank macros found in [dict size $pairs] pairs, expected 3"
}

# Bind each pair's channel registers and clock gates to a region in the channel between its macros.
# The placer keeps every other cell out of a region, so the region stands back from the macros'
# keep-outs and leaves the logic on the macro pins room beside them.
foreach pair [lsort -integer [dict keys $pairs]] {
    set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $pairs $pair]]
    if {[llength $macros] != 2} {
        error "bank pair $pair has [llength $macros] macros"
    }
    lassign $macros west east
    set halo [expr {round($macro_halo * $dbu)}]
    set inset [expr {round(($macro_halo + $channel_inset) * $dbu)}]
    set reach [expr {round($clock_gate_reach * $dbu)}]
    set west_edge [[$west getBBox] xMax]
    set east_edge [[$east getBBox] xMin]
    set bottom [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set top [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    if {$east_edge - $west_edge - 2 * $inset < $channel_min_width * $dbu} {
        error "bank pair $pair leaves [expr {($east_edge - $west_edge - 2 * $inset) / double($dbu)}] um of its channel to its registers"
    }
    set boxes [list [list [expr {$west_edge + $inset}] $bottom [expr {$east_edge - $inset}] $top]]

    # Open the strip beside each macro's clock pin for its clock gate
    foreach macro $macros {
        set pin [[$macro findITerm $sram_clock_pin] getBBox]
        set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set low [expr {max($bottom, $middle - $reach)}]
        set high [expr {min($top, $middle + $reach)}]
        if {$macro eq $west} {
            lappend boxes [list [expr {$west_edge + $halo}] $low [expr {$west_edge + $inset}] $high]
        } else {
            lappend boxes [list [expr {$east_edge - $inset}] $low [expr {$east_edge - $halo}] $high]
        }
    }
    set region [odb::dbRegion_create $block channel_$pair]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }

    # Find the pair's cells by name under the scope that its two macros share
    set west_name [string map {\\ {}} [$west getName]]
    set east_name [string map {\\ {}} [$east getName]]
    set length 0
    while {[string index $west_name $length] eq [string index $east_name $length]} {
        incr length
    }
    set scope [string range $west_name 0 [string last . [string range $west_name 0 [expr {$length - 1}]]]]
    set group [odb::dbGroup_create $region channel_$pair]
    set bound 0
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $scope $name] != 0} {
            continue
        }
        set rest [string range $name [string length $scope] end]
        foreach base $channel_cells {
            if {$rest eq $base || ([string first $base $rest] == 0 && [string index $rest [string length $base]] in {[ $ .})} {
                $group addInst $inst
                incr bound
                lappend found $base
                break
            }
        }
    }
    set missing [lmap base $channel_cells {expr {$base in $found ? [continue] : $base}}]
    if {[llength $missing] > 0} {
        error "bank pair $pair has no cells named $missing under $scope"
    }
    set microns [lmap box $boxes {lmap value $box {format %.3f [expr {$value / double($dbu)}]}}]
    puts "flow: pair $pair binds $bound cells of $scope to its channel, boxes $microns um"
}

# Trace the logic cells that a net's driver reaches back from, up to registers and ports
proc cone_back {net} {
    global sequential_pattern
    set cells {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || $inst in $cells || [regexp $sequential_pattern [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cells
}

# Trace the logic cells that a net reaches forward, up to registers and ports
proc cone_forward {net} {
    global sequential_pattern
    set cells {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst in $cells || [regexp $sequential_pattern [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Bind each port's handshake registers, its reset copy and the gates between them and the pins to
# a small region at the pins, so that the pins' short budgets are not spent on wire
set core [$block getCoreArea]
foreach entry $port_regions {
    lassign $entry name pins bases width depth
    set members {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach base $bases {
            if {$inst_name eq $base || ([string first $base $inst_name] == 0 && [string index $inst_name [string length $base]] in {[ $ .})} {
                lappend members $inst
                break
            }
        }
    }
    if {[llength $members] < [llength $bases]} {
        error "port region $name found [llength $members] registers for [llength $bases] names"
    }

    # Take the gates that lie between the registers and the pins
    set register_outputs {}
    set register_inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend register_outputs {*}[cone_forward [$iterm getNet]]
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                lappend register_inputs {*}[cone_back [$iterm getNet]]
            }
        }
    }
    set gates {}
    set x 0
    set y 0
    foreach pin $pins {
        set term [$block findBTerm $pin]
        set box [$term getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
        if {[$term getIoType] eq "OUTPUT"} {
            set cone [cone_back [$term getNet]]
            set between $register_outputs
        } else {
            set cone [cone_forward [$term getNet]]
            set between $register_inputs
        }
        foreach inst $cone {
            if {$inst in $between && $inst ni $gates} {
                lappend gates $inst
            }
        }
    }
    if {[llength $gates] > $port_gate_limit} {
        error "port region $name would take [llength $gates] gates, more than $port_gate_limit"
    }

    # Stand the box on the core edge nearest the pins, centred on them
    set half [expr {round($width * $dbu / 2)}]
    set inward [expr {round($depth * $dbu)}]
    set edges [list [expr {$y - [$core yMin]}] south [expr {[$core yMax] - $y}] north \
        [expr {$x - [$core xMin]}] west [expr {[$core xMax] - $x}] east]
    set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    switch $edge {
        north {set box [list [expr {$x - $half}] [expr {[$core yMax] - $inward}] [expr {$x + $half}] [$core yMax]]}
        south {set box [list [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [expr {[$core yMin] + $inward}]]}
        west {set box [list [$core xMin] [expr {$y - $half}] [expr {[$core xMin] + $inward}] [expr {$y + $half}]]}
        east {set box [list [expr {[$core xMax] - $inward}] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]]}
    }
    set region [odb::dbRegion_create $block port_$name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region port_$name]
    foreach inst [concat $members $gates] {
        $group addInst $inst
    }
    set microns [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]
    puts "flow: port $name binds [llength $members] registers and [llength $gates] gates to its $edge edge, box $microns um"
}

# Check the grid
check_supply
report_design_area

# Save
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
