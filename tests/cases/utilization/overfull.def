# A shard's core cut down to 6.48 x 2.7 um with a pin channel of 1.08 um,
# which leaves 14.58 um2. Its 32 scan flops take 11.66 um2 (80%), over the
# shard's UTILIZATION_MAX of 72%. Taps and fillers are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wheel_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
COMPONENTS 34 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5346 0 ) N ;
    - shift_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - shift_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - shift_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - shift_reg[3] SDFHx1_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
    - shift_reg[4] SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - shift_reg[5] SDFHx1_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
    - shift_reg[6] SDFHx1_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
    - shift_reg[7] SDFHx1_ASAP7_75t_R + PLACED ( 4050 270 ) FS ;
    - shift_reg[8] SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - shift_reg[9] SDFHx1_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - shift_reg[10] SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - shift_reg[11] SDFHx1_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
    - shift_reg[12] SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - shift_reg[13] SDFHx1_ASAP7_75t_R + PLACED ( 1350 810 ) FS ;
    - shift_reg[14] SDFHx1_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - shift_reg[15] SDFHx1_ASAP7_75t_R + PLACED ( 4050 810 ) FS ;
    - shift_reg[16] SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - shift_reg[17] SDFHx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - shift_reg[18] SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - shift_reg[19] SDFHx1_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - shift_reg[20] SDFHx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - shift_reg[21] SDFHx1_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
    - shift_reg[22] SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - shift_reg[23] SDFHx1_ASAP7_75t_R + PLACED ( 4050 1350 ) FS ;
    - shift_reg[24] SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - shift_reg[25] SDFHx1_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
    - shift_reg[26] SDFHx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - shift_reg[27] SDFHx1_ASAP7_75t_R + PLACED ( 4050 1620 ) N ;
    - shift_reg[28] SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - shift_reg[29] SDFHx1_ASAP7_75t_R + PLACED ( 1350 1890 ) FS ;
    - shift_reg[30] SDFHx1_ASAP7_75t_R + PLACED ( 2700 1890 ) FS ;
    - shift_reg[31] SDFHx1_ASAP7_75t_R + PLACED ( 4050 1890 ) FS ;
END COMPONENTS
END DESIGN
