# Bad input of the release 2.2 equivalence self-test, never shipped: eco/eco2.metal with the
# XOR of read data bit 0 fed from bit 1's next value (_20766_) instead of bit 0's (_20760_).
net eco2_frame_end_d
net eco2_frame_end
net eco2_frame_end_n
net eco2_frame_end_held_n
net eco2_event_frame_end
net eco2_write_status_n
net eco2_clear_upper
net eco2_frame_done_hold
net eco2_frame_done_next_n
net eco2_frame_done_next
net eco2_frame_done_n
net eco2_status_load_n
net eco2_rdata9_old_n
net eco2_rdata9_next
net eco2_id_load
net eco2_rdata0_next
net eco2_rdata1_next

# Frame end handshake, NAND of out_tuser[1] and out_tready
disconnect spare_out_2/A
connect spare_out_2/A net3049
disconnect spare_out_2/B
connect spare_out_2/B net2949
connect spare_out_2/Y eco2_frame_end_d

# Frame end flop on the port's core_clk leaf, holding the complement so that QN is frame_end
disconnect spare_out_8/CLK
connect spare_out_8/CLK clknet_leaf_44_core_clk
disconnect spare_out_8/D
connect spare_out_8/D eco2_frame_end_d
connect spare_out_8/QN eco2_frame_end

# Scan chain 14, after spare_read[0]
disconnect spare_out_8/SE
connect spare_out_8/SE net220
disconnect spare_out_8/SI
connect spare_out_8/SI _00086_
disconnect u_output_packer.spare_read[1]$_DFFE_PP_/SI
connect u_output_packer.spare_read[1]$_DFFE_PP_/SI eco2_frame_end

# Held frame end on the blender's core_clk leaf
disconnect spare_south3_8/CLK
connect spare_south3_8/CLK clknet_leaf_29_core_clk
disconnect spare_south3_8/D
connect spare_south3_8/D eco2_frame_end
connect spare_south3_8/QN eco2_frame_end_held_n

# Scan chain 11, after pixel_valid
disconnect spare_south3_8/SE
connect spare_south3_8/SE net236
disconnect spare_south3_8/SI
connect spare_south3_8/SI _03980_
disconnect u_blender.pixel_last_of_frame$_DFF_P_/SI
connect u_blender.pixel_last_of_frame$_DFF_P_/SI eco2_frame_end_held_n

# Event, frame end or held frame end
disconnect spare_south3_0/A
connect spare_south3_0/A eco2_frame_end
connect spare_south3_0/Y eco2_frame_end_n
disconnect spare_south3_2/A
connect spare_south3_2/A eco2_frame_end_n
disconnect spare_south3_2/B
connect spare_south3_2/B eco2_frame_end_held_n
connect spare_south3_2/Y eco2_event_frame_end

# Clear, a STATUS write with strobe 1 and data bit 9
disconnect spare_axil_2/A
connect spare_axil_2/A _07299_
disconnect spare_axil_2/B
connect spare_axil_2/B _20864_
connect spare_axil_2/Y eco2_write_status_n
disconnect spare_axil_3/A
connect spare_axil_3/A eco2_write_status_n
disconnect spare_axil_3/B
connect spare_axil_3/B _03854_
connect spare_axil_3/Y eco2_clear_upper

# Hold the flag unless cleared
disconnect spare_axil_4/A1
connect spare_axil_4/A1 eco2_clear_upper
disconnect spare_axil_4/A2
connect spare_axil_4/A2 _20895_
disconnect spare_axil_4/B
connect spare_axil_4/B eco2_frame_done_n
connect spare_axil_4/Y eco2_frame_done_hold

# Set on the event, with the status flags' reset copy
disconnect spare_axil_5/A1
connect spare_axil_5/A1 eco2_event_frame_end
disconnect spare_axil_5/A2
connect spare_axil_5/A2 eco2_frame_done_hold
disconnect spare_axil_5/B
connect spare_axil_5/B net1276
connect spare_axil_5/Y eco2_frame_done_next_n
disconnect spare_axil_0/A
connect spare_axil_0/A eco2_frame_done_next_n
connect spare_axil_0/Y eco2_frame_done_next

# Frame-done flop on the cfg_clk leaf
disconnect spare_axil_8/CLK
connect spare_axil_8/CLK clknet_leaf_7_cfg_clk
disconnect spare_axil_8/D
connect spare_axil_8/D eco2_frame_done_next
connect spare_axil_8/QN eco2_frame_done_n

# Scan chain 15, after frame_count[13]
disconnect spare_axil_8/SE
connect spare_axil_8/SE net281
disconnect spare_axil_8/SI
connect spare_axil_8/SI _03741_
disconnect u_registers.frame_count[12]$_DFFE_PP_/SI
connect u_registers.frame_count[12]$_DFFE_PP_/SI eco2_frame_done_n

# Read data bit 9 takes the flag on a STATUS read
disconnect spare_south6_2/A
connect spare_south6_2/A _20750_
disconnect spare_south6_2/B
connect spare_south6_2/B _20761_
connect spare_south6_2/Y eco2_status_load_n
disconnect spare_south6_0/A
connect spare_south6_0/A _20797_
connect spare_south6_0/Y eco2_rdata9_old_n
disconnect spare_south6_5/A1
connect spare_south6_5/A1 eco2_frame_done_n
disconnect spare_south6_5/A2
connect spare_south6_5/A2 eco2_status_load_n
disconnect spare_south6_5/B
connect spare_south6_5/B eco2_rdata9_old_n
connect spare_south6_5/Y eco2_rdata9_next
disconnect u_registers.rdata_q[9]$_DFFE_PP_/D
connect u_registers.rdata_q[9]$_DFFE_PP_/D eco2_rdata9_next

# ID read, bits 1:0 flipped from 01 to 10
disconnect spare_south6_3/A
connect spare_south6_3/A net1442
disconnect spare_south6_3/B
connect spare_south6_3/B _20794_
connect spare_south6_3/Y eco2_id_load
disconnect spare_axil_6/A
connect spare_axil_6/A _20766_
disconnect spare_axil_6/B
connect spare_axil_6/B eco2_id_load
connect spare_axil_6/Y eco2_rdata0_next
disconnect u_registers.rdata_q[0]$_DFFE_PP_/D
connect u_registers.rdata_q[0]$_DFFE_PP_/D eco2_rdata0_next
disconnect spare_south6_6/A
connect spare_south6_6/A _20766_
disconnect spare_south6_6/B
connect spare_south6_6/B eco2_id_load
connect spare_south6_6/Y eco2_rdata1_next
disconnect u_registers.rdata_q[1]$_DFFE_PP_/D
connect u_registers.rdata_q[1]$_DFFE_PP_/D eco2_rdata1_next
