# Bounds of the own checks

# Advance of each SRAM clock pin on the core_clk register mean that the clock tree check allows,
# as the centre of the band and the most a pin may miss it by, in ps. No stage reads this file,
# so a change here reruns no part of the flow.
set sram_advance_band {50.0 20.0}

# Outline of the floorplan check: the core's width and height in um, aspect about 1.83 with the
# long side north, and the die at most the limits' goal on this figure
set floorplan_core {279.612 152.82}
set floorplan_die_goal die_area_um2
