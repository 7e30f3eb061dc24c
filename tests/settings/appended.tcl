# Bad settings: an appended list

set hold_cells {HB1xp67_ASAP7_75t_R}
lappend hold_cells HB2xp67_ASAP7_75t_R
