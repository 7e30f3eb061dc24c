# Bounds of the own checks

# Advance of each SRAM clock pin on the core_clk register mean that the clock tree check allows,
# as the centre of the band and the most a pin may miss it by, in ps. No stage reads this file,
# so a change here reruns no part of the flow.
set sram_advance_band {50.0 20.0}

# Outline of the floorplan check: the utilization of the core by cells and macros and the core's
# aspect ratio, each as the target and the tolerance. Release 2.0 keeps release 1.1's core, which
# was sized to these.
set floorplan_utilization {0.47 0.015}
set floorplan_aspect {1.6 0.05}
