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
set rc_script setRC.tcl
set tracks_script openRoad/make_tracks.tcl

# Design
set top frc_sampler
set site asap7sc7p5t
set supply_net VDD
set ground_net VSS

# Cells the repairs may not choose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*}

# The SRAMs are clocked ahead of their channel registers, which covers their 50 ps of hold and
# gives the reads the same time. Until the clock tree is built, ideal latency stands for it.
set sram_clock_pin clk
set sram_clock_advance 50
