VERSION 5.8 ;
DESIGN blic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 170000 ) ;
ROW ROW_0 asap7sc7p5t 5000 5000 FS DO 6000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_lane0 blic_lane + FIXED ( 5000 60000 ) N ;
- u_lane1 blic_lane + FIXED ( 93008 60000 ) N ;
- u_lane2 blic_lane + FIXED ( 181016 60000 ) N ;
- u_lane3 blic_lane + FIXED ( 269024 60000 ) N ;
- cell_0 INVx1_ASAP7_75t_R + PLACED ( 6000 5000 ) FS ;
- cell_1 INVx1_ASAP7_75t_R + PLACED ( 7000 5000 ) FS ;
END COMPONENTS
END DESIGN
