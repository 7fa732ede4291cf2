# A placed layout cut down to ten cells, four of them SLVT (40%), over the
# 28% that scripts/slvt_share.py allows. Taps and fillers are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wheel_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 14 ;
    - u_status.u_macro fakeram7_256x32 + FIXED ( 270 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 270 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 270 810 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 378 540 ) N ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 432 540 ) N ;
    - count_reg SDFHx1_ASAP7_75t_L + PLACED ( 1782 540 ) N ;
    - next_state INVx1_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - hold_buffer BUFx2_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
    - select_gate NAND2xp5_ASAP7_75t_R + PLACED ( 3672 540 ) N ;
    - compare_gate AND2x2_ASAP7_75t_R + PLACED ( 3996 540 ) N ;
    - fast_path_0 INVx2_ASAP7_75t_SL + PLACED ( 4428 540 ) N ;
    - fast_path_1 BUFx2_ASAP7_75t_SL + PLACED ( 4752 540 ) N ;
    - fast_path_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 5076 540 ) N ;
    - fast_path_3 XOR2xp5_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
END COMPONENTS
END DESIGN
