# Bad settings: unclosed braces

set spare_prefix spare_
set spare_mix {
    INVx1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
