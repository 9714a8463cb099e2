VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overlap_refit_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12256 30040 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 226 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 226 BY 1 STEP 54 0 ;
TRACKS X 16 DO 192 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 470 STEP 64 LAYER M7 ;
TRACKS X 12 DO 256 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 470 STEP 64 LAYER M6 ;
TRACKS X 12 DO 256 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 626 STEP 48 LAYER M5 ;
TRACKS X 9 DO 341 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 626 STEP 48 LAYER M4 ;
COMPONENTS 2 ;
- u_ring0 overlap_refit + FIXED ( 3072 8640 ) N ;
- u_ring1 overlap_refit + FIXED ( 3136 17280 ) FN ;
END COMPONENTS
NETS 33 ;
- chip_south[0]
  + ROUTED M7 ( 4112 16 ) ( * 30024 ) ;
- chip_south[1]
  + ROUTED M7 ( 4176 16 ) ( * 30024 ) ;
- chip_south[2]
  + ROUTED M7 ( 4240 16 ) ( * 30024 ) ;
- chip_south[3]
  + ROUTED M7 ( 4304 16 ) ( * 30024 ) ;
- chip_south[4]
  + ROUTED M7 ( 4368 16 ) ( * 30024 ) ;
- chip_south[5]
  + ROUTED M7 ( 4432 16 ) ( * 30024 ) ;
- chip_south[6]
  + ROUTED M7 ( 4496 16 ) ( * 30024 ) ;
- chip_south[7]
  + ROUTED M7 ( 4560 16 ) ( * 30024 ) ;
- chip_south[8]
  + ROUTED M7 ( 4624 16 ) ( * 30024 ) ;
- chip_south[9]
  + ROUTED M7 ( 4688 16 ) ( * 30024 ) ;
- chip_south[10]
  + ROUTED M7 ( 4752 16 ) ( * 30024 ) ;
- chip_south[11]
  + ROUTED M7 ( 4816 16 ) ( * 30024 ) ;
- chip_south[12]
  + ROUTED M7 ( 4880 16 ) ( * 30024 ) ;
- chip_south[13]
  + ROUTED M7 ( 4944 16 ) ( * 30024 ) ;
- chip_south[14]
  + ROUTED M7 ( 5008 16 ) ( * 30024 ) ;
- chip_south[15]
  + ROUTED M7 ( 5072 16 ) ( * 30024 ) ;
- chip_south[16]
  + ROUTED M7 ( 7184 16 ) ( * 30024 ) ;
- chip_south[17]
  + ROUTED M7 ( 7248 16 ) ( * 30024 ) ;
- chip_south[18]
  + ROUTED M7 ( 7312 16 ) ( * 30024 ) ;
- chip_south[19]
  + ROUTED M7 ( 7376 16 ) ( * 30024 ) ;
- chip_south[20]
  + ROUTED M7 ( 7440 16 ) ( * 30024 ) ;
- chip_south[21]
  + ROUTED M7 ( 7504 16 ) ( * 30024 ) ;
- chip_south[22]
  + ROUTED M7 ( 7568 16 ) ( * 30024 ) ;
- chip_south[23]
  + ROUTED M7 ( 7632 16 ) ( * 30024 ) ;
- chip_south[24]
  + ROUTED M7 ( 7696 16 ) ( * 30024 ) ;
- chip_south[25]
  + ROUTED M7 ( 7760 16 ) ( * 30024 ) ;
- chip_south[26]
  + ROUTED M7 ( 7824 16 ) ( * 30024 ) ;
- chip_south[27]
  + ROUTED M7 ( 7888 16 ) ( * 30024 ) ;
- chip_south[28]
  + ROUTED M7 ( 7952 16 ) ( * 30024 ) ;
- chip_south[29]
  + ROUTED M7 ( 8016 16 ) ( * 30024 ) ;
- chip_south[30]
  + ROUTED M7 ( 8080 16 ) ( * 30024 ) ;
- chip_south[31]
  + ROUTED M7 ( 8144 16 ) ( * 30024 ) ;
- ring0_data_out ( u_ring0 data_out )
  + ROUTED M7 ( 5648 8000 ) ( * 8680 ) ;
END NETS
END DESIGN
