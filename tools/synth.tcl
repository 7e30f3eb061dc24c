# Sampler synthesis

# Read the arguments
set out build/synth
set sdc constraints/frc_sampler.func.sdc
set threads 4
set parameters {}
set files {}
foreach word $argv {
    if {[regexp {^(out|sdc|threads|parameter)=(.*)$} $word -> key value]} {
        if {$key eq "parameter"} {
            lappend parameters -parameter $value
        } else {
            set $key $value
        }
    } else {
        lappend files $word
    }
}
file mkdir $out
set_thread_count $threads
puts "synth: [llength $files] RTL files, constraints $sdc, results in $out"

# Read the slow-corner cells, RVT first, with the flops and clock gates from RVT alone
set platform $env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "RVT"} {
        read_liberty $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    }
}

# Read the macros last, because their Liberty is in ns and pF
read_liberty $libraries/fakeram7_256x256.lib $libraries/fakeram7_64x256.lib

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_64x256.lef

# Bar the cells that scan insertion or the layout can't take
# DFFHQx4 has no scan twin, and the other flops and latches have no place in this design.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Tie each constant output with a cell of its own, which scan stitching replaces at scan_out
set_tie_cells -per_port

# Keep registers as the RTL writes them, for the RTL check at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design and its constraints
read_rtl -top frc_sampler {*}$parameters $files
read_sdc -read_dir /opt/signoff $sdc

# Take the clocks as ideal
# The port budgets count from the registers' mean clock arrival, but synthesis would count them
# from the clock port behind an estimated tree and take its depth off every output.
set_clock_latency 0 [all_clocks]

# Keep every instantiated clock gate, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx1_*"]
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Build
synthesize -stages $out/stages
write_netlist $out/frc_sampler.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# Count cells and area by threshold voltage
set counts [dict create RVT 0 LVT 0 SLVT 0 macro 0 other 0]
set areas [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macro 0.0 other 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R { set kind RVT }
        *_ASAP7_75t_L { set kind LVT }
        *_ASAP7_75t_SL { set kind SLVT }
        fakeram7_* { set kind macro }
        default { set kind other }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
}
set cells 0
dict for {kind count} $counts {
    if {$kind ne "macro"} {
        incr cells $count
    }
}
set slack [worst_slack -max]

# Write the summary
set summary "cells $cells (without the [dict get $counts macro] macros)\n"
foreach kind {RVT LVT SLVT macro other} {
    set count [dict get $counts $kind]
    set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    append summary [format "%-6s %7d cells %5.1f%%  %10.2f um2\n" $kind $count $share [dict get $areas $kind]]
}
append summary [format "worst setup slack %.1f ps (ideal clocks, wires by fanout, before repair)\n" $slack]
set report [open $out/report.txt w]
puts -nonewline $report $summary
close $report
puts -nonewline "synth: $summary"
