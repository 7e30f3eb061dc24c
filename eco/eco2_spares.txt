# Spare cells that release 2.2 puts to use, by eco/eco2.metal
# instance       master               island  use
spare_out_2      NAND2x1_ASAP7_75t_R  out     frame end handshake, out_tuser[1] and out_tready
spare_out_8      SDFHx1_ASAP7_75t_R   out     frame end, first cycle (holds the complement), scan chain 14
spare_south3_8   SDFHx1_ASAP7_75t_R   south3  frame end, second cycle (QN is the complement), scan chain 11
spare_south3_0   INVx1_ASAP7_75t_R    south3  frame end inverted for the event
spare_south3_2   NAND2x1_ASAP7_75t_R  south3  frame-end event, either cycle
spare_axil_2     NAND2x1_ASAP7_75t_R  axil    STATUS write, inverted
spare_axil_3     NOR2x1_ASAP7_75t_R   axil    STATUS write with strobe 1
spare_axil_4     AOI21x1_ASAP7_75t_R  axil    flag held unless cleared by data bit 9
spare_axil_5     OAI21x1_ASAP7_75t_R  axil    next flag inverted, event and reset copy
spare_axil_0     INVx1_ASAP7_75t_R    axil    next flag
spare_axil_8     SDFHx1_ASAP7_75t_R   axil    frame-done flag on cfg_clk, scan chain 15
spare_axil_6     XOR2x1_ASAP7_75t_R   axil    read data bit 0, ID read flips it
spare_south6_2   NAND2x1_ASAP7_75t_R  south6  STATUS read load, inverted
spare_south6_0   INVx1_ASAP7_75t_R    south6  read data bit 9 of 2.1, inverted
spare_south6_5   OAI21x1_ASAP7_75t_R  south6  read data bit 9 with the flag
spare_south6_3   NOR2x1_ASAP7_75t_R   south6  ID read load
spare_south6_6   XOR2x1_ASAP7_75t_R   south6  read data bit 1, ID read flips it
