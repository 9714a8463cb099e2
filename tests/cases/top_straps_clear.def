VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overlap_refit_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18400 13840 ) ;
TRACKS X 16 DO 287 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 216 STEP 64 LAYER M7 ;
TRACKS X 12 DO 383 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 216 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
- u_ring0 overlap_refit + FIXED ( 3072 1080 ) N ;
- u_ring1 overlap_refit + FIXED ( 3072 8640 ) FN ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 9168 0 ) ( 9168 1080 )
      NEW M7 544 + SHAPE STRIPE ( 9232 6964 ) ( 9232 8640 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 6096 0 ) ( 6096 1080 )
      NEW M7 544 + SHAPE STRIPE ( 12240 0 ) ( 12240 1080 )
      NEW M7 544 + SHAPE STRIPE ( 6160 12760 ) ( 6160 13840 )
      NEW M7 544 + SHAPE STRIPE ( 12304 12760 ) ( 12304 13840 )
      NEW M7 544 + SHAPE STRIPE ( 6096 5200 ) ( 6096 6892 )
      NEW M7 544 + SHAPE STRIPE ( 12240 5200 ) ( 12240 6892 )
      NEW M7 544 + SHAPE STRIPE ( 6160 6964 ) ( 6160 8640 )
      NEW M7 544 + SHAPE STRIPE ( 12304 6964 ) ( 12304 8640 )
      NEW M6 416 + SHAPE STRIPE ( 5824 6928 ) ( 6432 6928 )
      NEW M6 416 + SHAPE STRIPE ( 11968 6928 ) ( 12576 6928 ) ;
END SPECIALNETS
END DESIGN
