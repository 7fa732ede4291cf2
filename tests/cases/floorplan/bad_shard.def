# A wheel_shard layout at 12 ways cut down to its macros, a few cells and
# ports, with four faults planted for scripts/check_floorplan.py: u_way5
# mirrored to face away from its pin channel, a flop inside the first pin
# channel, exp_valid on the band edge instead of the east edge, and a chain
# that stops short of scan_out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wheel_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168318 102600 ) ;
COMPONENTS 19 ;
    - u_way0.u_macro fakeram_256x64 + FIXED ( 270 60048 ) FN ;
    - u_way1.u_macro fakeram_256x64 + FIXED ( 24990 60048 ) N ;
    - u_way2.u_macro fakeram_256x64 + FIXED ( 270 17472 ) FN ;
    - u_way3.u_macro fakeram_256x64 + FIXED ( 24990 17472 ) N ;
    - u_tomb0.u_macro fakeram7_256x34 + FIXED ( 41710 60048 ) FN ;
    - u_tomb1.u_macro fakeram7_256x34 + FIXED ( 58640 60048 ) N ;
    - u_status.u_macro fakeram7_256x32 + FIXED ( 58640 17472 ) N ;
    - u_way4.u_macro fakeram_256x64 + FIXED ( 67570 60048 ) FN ;
    - u_way5.u_macro fakeram_256x64 + FIXED ( 92290 60048 ) FN ;
    - u_way6.u_macro fakeram_256x64 + FIXED ( 67570 17472 ) FN ;
    - u_way7.u_macro fakeram_256x64 + FIXED ( 92290 17472 ) N ;
    - u_way8.u_macro fakeram_256x64 + FIXED ( 109010 60048 ) FN ;
    - u_way9.u_macro fakeram_256x64 + FIXED ( 133730 60048 ) N ;
    - u_way10.u_macro fakeram_256x64 + FIXED ( 109010 17472 ) FN ;
    - u_way11.u_macro fakeram_256x64 + FIXED ( 133730 17472 ) N ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 5400 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 41350 5400 ) N ;
    - channel_flop SDFHx1_ASAP7_75t_R + PLACED ( 18000 80190 ) N ;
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
      + PORT + LAYER M6 ( -84564 -144 ) ( 84564 144 ) + FIXED ( 84834 99987 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -84564 -144 ) ( 84564 144 ) + FIXED ( 84834 97287 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT RECT ( 16990 17472 ) ( 24990 102060 ) ;
    - PLACEMENT RECT ( 50640 17472 ) ( 58640 102060 ) ;
    - PLACEMENT RECT ( 84290 17472 ) ( 92290 102060 ) ;
    - PLACEMENT RECT ( 125730 17472 ) ( 133730 102060 ) ;
    - PLACEMENT RECT ( 41710 17472 ) ( 58640 59472 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M6 288 + SHAPE STRIPE ( 270 99987 ) ( 169398 99987 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M6 288 + SHAPE STRIPE ( 270 97287 ) ( 169398 97287 ) + USE GROUND ;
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
