VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frc_sampler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_bank fakeram7_256x256 + FIXED ( 10000 0 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 1500 270 ) FS ;
    - u_adder FAx1_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - u_nor NOR2x1_ASAP7_75t_SL + PLACED ( 1000 540 ) N ;
    - u_fast_or OR2x2_ASAP7_75t_SL + PLACED ( 1500 540 ) N ;
    - u_fast_xor XOR2x2_ASAP7_75t_SL + PLACED ( 2000 540 ) N ;
END COMPONENTS
END DESIGN
