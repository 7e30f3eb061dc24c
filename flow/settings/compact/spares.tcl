# Spare cell settings

# Mix of every island, by master and count. All are RVT. The clock gate and the scan flop are
# the design's own kinds, which the dont_use list bars from repair only.
set spare_mix {
    INVx1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    ICGx1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 1
}

# Every spare input is tied low, with at most this many inputs on one tie cell of the island
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8

# Islands beside the registers of these ports, and in every gap between bank pairs at least this
# wide, in um
set spare_port_prefixes {fill_ kern_ out_ axil_}
set spare_gap_min 5.0

# Islands are planned to reach every logic cell of the global placement within this many um.
# The spare check allows 40 um on the final layout, and the 2.5 um between them are left to
# legalization and the later repairs, which still move and add cells.
set spare_plan_reach 37.5

# An island is packed into this many rows at the least crowded spot within spare_search um of
# its target, and legalization may spread it to at most spare_spread um across
set spare_rows 4
set spare_search 6.0
set spare_spread 10.0
set spare_islands_max 24
