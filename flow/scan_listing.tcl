# Scan chain listing from the database

source $::env(FLOW_DIR)/read_settings.tcl
read_settings scan

# Follow a net through the buffers and inverter pairs that repairs put on it, and through the
# scan_out gates, which pass it while scan enable is 1, and return the nets that carry its value
# unchanged
proc same_value_nets {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            if {[regexp {^(BUF|HB)} $master] || [string match scan_out_gate_* [$inst getName]]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Find the next chain member behind a net
proc next_scan_flop {net} {
    global scan_flop_pattern
    foreach net [same_value_nets $net] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
        }
    }
    return ""
}

# Does a net reach a port with its value unchanged
proc reaches_port {net port} {
    foreach net [same_value_nets $net] {
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

# Trace every chain from scan_in to scan_out and list it in shift order, with the clock that
# the stitch gave it
set chain_clock {}
dict for {clock count} $chain_clocks {
    lappend chain_clock {*}[lrepeat $count $clock]
}
set block [ord::get_db_block]
set listing [open $report_dir/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set count 0
    while {1} {
        set flop [next_scan_flop $net]
        if {$flop eq ""} {
            break
        }
        puts $listing "$index [lindex $chain_clock $index] [$flop getName]"
        set net [[$flop findITerm QN] getNet]
        incr count
    }
    if {$count == 0 || ![reaches_port $net "$scan_out_port\[$index\]"]} {
        close $listing
        error "chain $index does not run from $scan_in_port\[$index\] to $scan_out_port\[$index\]"
    }
    puts "flow: chain $index traced, $count flops"
}
close $listing
