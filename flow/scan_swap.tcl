# Scan flop swap

source $::env(FLOW_DIR)/read_settings.tcl
read_settings scan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
    error "the netlist has no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
}

# Replace each flop by its twin under the same name, with the same nets and SE on scan enable
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    regexp {^([^_]+)(_.*)?$} $master -> base flavor
    if {![regexp $sequential_pattern $base] || [regexp $scan_flop_pattern $base]} {
        continue
    }
    if {![dict exists $scan_twins $base]} {
        lappend refused "[$inst getName] ($master)"
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$flavor]
    if {$twin eq "NULL"} {
        error "no master [dict get $scan_twins $base]$flavor for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}
if {[llength $refused] > 0} {
    puts "flow: flops without a scan twin: [lrange $refused 0 9]"
    error "[llength $refused] flops have no scan twin"
}
global_connect
puts "flow: $swapped flops swapped for scan flops"
