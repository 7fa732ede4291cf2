# The VSS strap at x = 48.2 um ends at y = 80 um, short of the middle of the pad of the bump at (50.8, 86.4)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 7600 0 ) ( 7600 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 29200 0 ) ( 29200 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 50800 0 ) ( 50800 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 72400 0 ) ( 72400 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 94000 0 ) ( 94000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 26600 0 ) ( 26600 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 48200 0 ) ( 48200 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 69800 0 ) ( 69800 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 91400 0 ) ( 91400 100000 ) ;
END SPECIALNETS

END DESIGN
