VERSION 5.8 ;
DESIGN overlap_refit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6144 4120 ) ;
COMPONENTS 8 ;
- u_a INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
- u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 756 270 ) N ;
- u_c AO21x1_ASAP7_75t_SL + PLACED ( 972 270 ) N ;
- u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 270 ) N ;
- u_e BUFx2_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 300 270 ) N ;
- u_ram fakeram7_256x32 + FIXED ( 3000 1000 ) N ;
END COMPONENTS
END DESIGN
