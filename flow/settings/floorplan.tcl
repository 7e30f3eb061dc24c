# Floorplan settings

# Outline
set utilization 0.47
set aspect_ratio 1.6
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

# Queue pair and kernel port
set kern_band 16.0
set queue_channel 20.0
set queue_height_fraction 0.5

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
