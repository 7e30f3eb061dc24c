# Power grid settings

# Rails along the rows
set rail_layers {M1 M2}
set rail_width 0.018

# Straps that join the rails and the SRAMs' M4 pins to the mesh. A stack from M2
# straight to M9 would have to pass the other net's M8 straps, so it is not used.
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 1.35
set sram_pin_layer M4

# Straps over each SRAM, kept about 2 um from its edges so that none runs along the pin edge.
# The core straps stop at the halo around it. The halo is half the placement keep-out, so that
# they reach the top rail of the cells under the bank row. Under the abutted pairs that rail
# runs 66.5 um between channels, and at a 1 um halo it dropped 2.7% of VDD.
set sram_strap_pitch 4.8
set sram_strap_offset 2.4
set sram_halo 0.5

# Mesh over the core, pins on the top layer
set mesh_layers {M8 M9}
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 2.7
set mesh_pin_layer M9

# Via cut pitch above M5, which the kit's deck needs wider than the default
set stack_cut_pitch 0.114

# Rows of cuts in the stacks from the M5 straps to the M8 mesh. Across the full 1.6 um of an M8
# strap, the stack leaves M6 pads taller than the deck's 0.64 um limit on M6 width (M6.W.2).
set stack_max_rows 4
