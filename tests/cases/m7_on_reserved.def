VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overlap_refit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6112 4120 ) ;
TRACKS X 16 DO 96 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 64 STEP 64 LAYER M7 ;
TRACKS X 12 DO 128 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 64 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 54 )
    + PLACED ( 300 0 ) N ;
END PINS
SPECIALNETS 3 ;
- VDD ( * VDD )
  + ROUTED M7 544 + SHAPE STRIPE ( 400 0 ) ( 400 4120 )
    NEW M6 544 + SHAPE STRIPE ( 0 1000 ) ( 6112 1000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M7 544 + SHAPE STRIPE ( 2700 0 ) ( 2700 4120 )
    NEW M7 544 + SHAPE STRIPE ( 3800 0 ) ( 3800 4120 )
  + USE GROUND ;
END SPECIALNETS
NETS 3 ;
- net_a ( PIN data_in )
  + ROUTED M7 ( 976 100 ) ( * 4000 ) VIA67
    NEW M6 ( 976 4000 ) ( 2064 * ) VIA67
    NEW M7 ( 2064 4000 ) ( * 200 ) ;
- net_b
  + ROUTED M7 ( 4048 300 ) ( * 3000 ) ;
- net_c
  + ROUTED M7 ( 1296 300 ) ( * 900 ) ;
END NETS
END DESIGN
