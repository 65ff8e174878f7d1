VERSION 5.8 ;
DESIGN blic_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22000 11000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1000 ) FS ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 2000 1000 ) FS ;
- cell_0 INVx1_ASAP7_75t_SL + PLACED ( 3000 1000 ) FS ;
- cell_1 INVx1_ASAP7_75t_SL + PLACED ( 4000 1000 ) FS ;
- cell_2 INVx1_ASAP7_75t_R + PLACED ( 5000 1270 ) N ;
- cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 6000 1270 ) N ;
END COMPONENTS
END DESIGN
