# Bad settings: a word after the value

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance {25} ;# um
