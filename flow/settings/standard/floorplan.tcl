# Floorplan settings

# Outline
# Release 2.0 replaces release 1.1 in place, so its core keeps the size that release 1.1 reached
# at 47% utilization and aspect ratio 1.6, in um.
set utilization 0.47
set aspect_ratio 1.6
set core_size {279.612 174.690}
set core_margin 2.16

# Macro queries
set bank_master fakeram7_256x256
set queue_master fakeram7_64x256
set macro_pin_layer M4
set bank_pair_pattern {pair\D*?(\d)}
set bank_frame_pattern {(?:^|[^a-z0-9])(?:bank|sram|ram|frame)_?([ab])(?![a-z0-9])}
set queue_index_pattern {(?:queue|sram|ram|macro)\D*?(\d)}

# Bank row
set bank_channel 20.0
set pair_gap_min 14.0
set abutting_pairs {1}
set fill_band 10.0

# Registers and clock gates of each bank pair that stand in its channel, by name within the pair.
# Their region stands channel_inset um inside the macros' keep-outs, and reaches out to the
# keep-out for clock_gate_reach um above and below each macro's clock pin, for its clock gate.
# The floorplan stops on a region narrower than channel_min_width um.
set channel_cells {
    channel_address channel_data write_a write_b read_valid read_frame read_shift shifted_rows
    u_write_gate u_read_gate u_rows_gate u_frame_a.u_clock_gate u_frame_b.u_clock_gate
}
set channel_inset 3.0
set clock_gate_reach 4.0
set channel_min_width 10.0

# Queue pair and kernel port
set kern_band 16.0
set queue_channel 20.0
set queue_height_fraction 0.5

# Port registers bound to a region at their pins, each with the pins whose gates between pin and
# register join them, and the box's width along the edge and depth into the core in um. A region
# stops the floorplan if it would take more than port_gate_limit gates.
set port_regions {
    {fill {fill_tready fill_tvalid} {u_fill_port.ready u_fill_port.write_pointer u_fill_port.valid u_fill_port.offered u_core_reset.copy[1]} 6.0 2.16}
    {kern {kern_tready kern_tvalid} {u_kernel_port.ready u_kernel_port.beat_valid u_core_reset.copy[2]} 6.0 2.16}
    {out {out_tvalid} {u_output_packer.head_valid u_core_reset.copy[3]} 6.0 2.16}
}
set port_gate_limit 12

# Keep-outs beside macros
set macro_halo 1.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pin edges
set north_ports {fill_}
set west_ports {kern_}
set east_ports {out_}
set south_ports {axil_ core_clk cfg_clk core_rst_n cfg_rst_n scan_}
set vertical_pin_layer M5
set horizontal_pin_layer M4
set pin_min_tracks 2
set pin_corner_keepout 5.0
set axil_pin_pitch 0.96
