# scan_en hold delay

# Delay the scan_en trunk by a chain of cells right after its port buffer, so that every scan flop
# and clock gate sees scan_en later. The new cells are placed legally within reach (in um) of the
# port buffer and every other cell keeps its place. The fillers must be out, and the caller routes
# the nets that this returns.
#
# On the 1.0 layout the default chain gives the first flops of the cfg_clk reset synchronizer,
# which hang on the trunk, 37.7 ps of shift hold at FF instead of -2.3 ps. That covers the 10 ps
# shift hold margin and the 23.5 ps by which the cfg_clk register that the port budget counts from
# can still move within the tree. The delay cell drives only the buffer, because an HB1xp67 that
# drove the trunk alone reached 331 ps of slew at SS, over the 320 ps limit.
proc delay_scan_enable {port {cells {HB3xp67_ASAP7_75t_R BUFx4_ASAP7_75t_R}} {reach 10}} {
    set block [ord::get_db_block]

    # Find the port buffer and the trunk it drives
    set port_net [[$block findBTerm $port] getNet]
    set port_loads [$port_net getITerms]
    if {[llength $port_loads] != 1} {
        error "$port reaches [llength $port_loads] pins instead of its port buffer alone"
    }
    set port_buffer [[lindex $port_loads 0] getInst]
    set trunk ""
    foreach iterm [$port_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set trunk [$iterm getNet]
        }
    }
    if {$trunk eq "" || $trunk eq "NULL"} {
        error "port buffer [$port_buffer getName] of $port drives no net"
    }

    # Stop while fillers hold the rows, since the new cells would find no site near the buffer
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            error "filler [$inst getName] is still placed: remove the fillers before delaying $port"
        }
    }

    # Insert the chain. Each new cell goes between the trunk's driver and its loads, so the trunk
    # keeps its name and loads and each new cell's input is a new net.
    set box [$port_buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set nets [list $trunk]
    set added {}
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -net [$trunk getName] -location [list $x $y] \
            -buffer_name ${port}_delay -net_name ${port}_delay
        set drivers [lmap iterm [$trunk getITerms] {
            if {[$iterm isOutputSignal]} {$iterm getInst} else continue
        }]
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || [[$driver getMaster] getName] ne $cell} {
            error "[$trunk getName] is not driven by the new $cell alone"
        }
        lappend added $driver
        lappend nets [[$driver findITerm A] getNet]
    }

    # Legalize the new cells alone, holding every other cell in place
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement $reach
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Check the place of each new cell
    foreach inst $added {
        set cell_box [$inst getBBox]
        set distance [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2000.0 - $x) +
            abs(([$cell_box yMin] + [$cell_box yMax]) / 2000.0 - $y)}]
        if {$distance > $reach} {
            error [format "%s stands %.1f um from the port buffer of %s, more than %s um" \
                [$inst getName] $distance $port $reach]
        }
        puts [format "flow: %s (%s) placed %.1f um from the port buffer of %s" [$inst getName] \
            [[$inst getMaster] getName] $distance $port]
    }
    puts "flow: $port delayed by [llength $added] cells after [$port_buffer getName],\
        [llength $nets] nets to route"
    return $nets
}
