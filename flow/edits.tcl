# Incremental edits of a routed layout

# Open an incremental route for a round of edits, with the channel regions lifted as in the clock
# tree stage
proc open_edits {} {
    remove_fillers
    global_route -start_incremental
    set ::channel_regions [lift_channel_regions]
}

# Legalize, fill, route the edits and extract them again
proc route_edits {round} {
    global filler_cells report_dir signal_layer_min signal_layer_max
    puts "flow: [restore_channel_regions $::channel_regions] cells of round $round joined to a channel"
    detailed_placement
    filler_placement $filler_cells
    global_connect
    check_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
    detailed_route -output_drc $report_dir/eco_${round}_drc.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max
    extract_for_timing
}
