# Scan settings

# Flops and their scan twins, by base name
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sequential_pattern {^(DFF|SDF|DHL|DLL)}
set scan_flop_pattern {^SDF}
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate AND2x2_ASAP7_75t_R

# Chains by clock
set chain_count 16
set chain_clocks {core_clk 15 cfg_clk 1}

# Cells passed through when tracing a clock or a reset
set clock_gate_pattern {^ICG}
set buffer_pattern {^(BUF|INV|HB)}
set tie_pattern {^TIE}

# Synchroniser first stages, which never end a chain
set reset_ports {core_rst_n cfg_rst_n}

# Height of the bands that a chain crosses in turn
set stitch_band 2.7
