# Settings shared by every stage

# Kit files, relative to the platform folder
set tech_lef lef/asap7_tech_1x_201209.lef
set threshold_flavors {R L SL}
set cell_lef_pattern lef/asap7sc7p5t_28_@_1x_220121a.lef
set macro_lefs {lef/fakeram7_256x256.lef lef/fakeram7_64x256.lef}
set slow_liberty_patterns {
    lib/NLDM/asap7sc7p5t_AO_@VT_SS_nldm_211120.lib.gz
    lib/NLDM/asap7sc7p5t_INVBUF_@VT_SS_nldm_220122.lib.gz
    lib/NLDM/asap7sc7p5t_OA_@VT_SS_nldm_211120.lib.gz
    lib/NLDM/asap7sc7p5t_SIMPLE_@VT_SS_nldm_211120.lib.gz
    lib/NLDM/asap7sc7p5t_SEQ_@VT_SS_nldm_220123.lib
}
set macro_slow_liberty {lib/NLDM/fakeram7_256x256.lib lib/NLDM/fakeram7_64x256.lib}
set fast_liberty_patterns {
    lib/NLDM/asap7sc7p5t_AO_@VT_FF_nldm_211120.lib.gz
    lib/NLDM/asap7sc7p5t_INVBUF_@VT_FF_nldm_220122.lib.gz
    lib/NLDM/asap7sc7p5t_OA_@VT_FF_nldm_211120.lib.gz
    lib/NLDM/asap7sc7p5t_SIMPLE_@VT_FF_nldm_211120.lib.gz
    lib/NLDM/asap7sc7p5t_SEQ_@VT_FF_nldm_220123.lib
}

# The SRAMs have one timing view, which serves both corners
set macro_fast_liberty {lib/NLDM/fakeram7_256x256.lib lib/NLDM/fakeram7_64x256.lib}
set rc_script setRC.tcl
set tracks_script openRoad/make_tracks.tcl

# Design
set top frc_sampler
set site asap7sc7p5t
set supply_net VDD
set ground_net VSS

# Cells the repairs may not choose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*}

# Spare cells and their ties are named with this prefix, and the island after it
set spare_prefix spare_

# cfg_clk is delayed at its root until its mean insertion is within this much of core_clk's
set reference_clock core_clk
set matched_clock cfg_clk
set match_buffer BUFx4_ASAP7_75t_R
set match_tolerance 8
set match_trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# Hold repair may use the kit's delay cells, which the other steps leave alone
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Inputs whose hold is repaired only on the extracted layout. A delay cell on a fill input costs
# about twice its hold gain at FF in setup at SS, where these inputs have little to spare, and the
# cells that the earlier stages place on estimates are never taken out again.
set late_hold_inputs {fill_*}
set late_hold_units {u_fill_port}

# The SRAMs are clocked ahead of their channel registers, which covers their 50 ps of hold and
# gives the reads the same time. Until the clock tree is built, ideal latency stands for it.
set sram_clock_pin clk
set sram_clock_advance 50

# SRAM clocks, tapped from the register tree through a buffer at the tap and the SRAM's clock
# gate at the pin. The gate is sized up from the synthesized one and stands in the channel, the gap
# from the macro's edge. Until the tree is built, the gate's clock is taken sram_gate_delay ahead of
# the SRAM's. On the lower tree every bank taps the root net about 170 um from its pin, and a BUFx8
# at the tap clocked pair 2 only 32 ps ahead, which cost its inputs 423 hold buffers.
set sram_clock_buffer BUFx12_ASAP7_75t_R
set sram_gate_cell ICGx4_ASAP7_75t_R
set sram_gate_clock_pin CLK
set sram_gate_gap 0.5
set sram_gate_delay 35.0

# Delay buffers at the tap, in front of the tap buffer. The tree's taps arrive at about 85 ps (the
# root net) and 140 to 150 ps (the first leaves), and the tap buffer, wire and gate take 130 to
# 186 ps at SS, so without them no tap clocks the SRAMs 105 to 110 um from the root within the
# band. One delay buffer clocked the pin 34 to 37 ps later at SS on extraction, its own 45 ps less
# the 10 ps by which the tap buffer got faster on the sharper slew.
set sram_delay_cell BUFx4_ASAP7_75t_R
set sram_delay_step 35.0
set sram_delay_limit 2

# Bank pair 0 stands at the west end. No tree net within 150 um arrives early enough for the
# planned advance, and A0 stands 214 um from the root net, so taps are sought up to 220 um away.
set sram_tap_reach 220.0
set sram_advance_tolerance 8.0
