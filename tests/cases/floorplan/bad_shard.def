# A wheel_shard layout cut down to its macros, a few cells and ports, with
# four faults planted for scripts/check_floorplan.py: u_way5 turned to face
# away from its pin channel, a flop inside the first pin channel, exp_valid
# on the band edge instead of the east edge, and a chain that stops short of
# scan_out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wheel_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179982 105840 ) ;
COMPONENTS 15 ;
    - u_way0.u_macro fakeram_256x64 + FIXED ( 270 63264 ) FN ;
    - u_way1.u_macro fakeram_256x64 + FIXED ( 20230 63264 ) N ;
    - u_way2.u_macro fakeram_256x64 + FIXED ( 36950 63264 ) FN ;
    - u_way3.u_macro fakeram_256x64 + FIXED ( 56910 63264 ) N ;
    - u_status.u_macro fakeram7_256x32 + FIXED ( 76870 63264 ) N ;
    - u_tomb0.u_macro fakeram7_256x34 + FIXED ( 85230 63264 ) FN ;
    - u_tomb1.u_macro fakeram7_256x34 + FIXED ( 97400 63264 ) N ;
    - u_way4.u_macro fakeram_256x64 + FIXED ( 106330 63264 ) FN ;
    - u_way5.u_macro fakeram_256x64 + FIXED ( 126290 63264 ) FN ;
    - u_way6.u_macro fakeram_256x64 + FIXED ( 143010 63264 ) FN ;
    - u_way7.u_macro fakeram_256x64 + FIXED ( 162970 63264 ) N ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 41350 20250 ) N ;
    - channel_flop SDFHx1_ASAP7_75t_R + PLACED ( 17280 80190 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 90000 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 89964 24 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 132012 24 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 133452 24 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 134412 24 ) N ;
    - exp_valid + NET exp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 150012 24 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2028 24 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -89721 -144 ) ( 89721 144 ) + FIXED ( 89991 104037 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -89721 -144 ) ( 89721 144 ) + FIXED ( 89991 101337 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 16990 63264 ) ( 20230 105300 ) ;
    - PLACEMENT RECT ( 53670 63264 ) ( 56910 105300 ) ;
    - PLACEMENT RECT ( 73630 63264 ) ( 76870 105300 ) ;
    - PLACEMENT RECT ( 94160 63264 ) ( 97400 105300 ) ;
    - PLACEMENT RECT ( 123050 63264 ) ( 126290 105300 ) ;
    - PLACEMENT RECT ( 159730 63264 ) ( 162970 105300 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M6 288 + SHAPE STRIPE ( 270 104037 ) ( 179712 104037 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M6 288 + SHAPE STRIPE ( 270 101337 ) ( 179712 101337 ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ( channel_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ( channel_flop SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( first_flop SI ) + USE SIGNAL ;
    - chain_1 ( first_flop QN ) ( second_flop SI ) ( second_flop D ) + USE SIGNAL ;
    - chain_2 ( second_flop QN ) ( channel_flop SI ) ( channel_flop D ) + USE SIGNAL ;
    - exp_valid ( channel_flop QN ) ( PIN exp_valid ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( first_flop D ) + USE SIGNAL ;
    - scan_out ( tie_low L ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
