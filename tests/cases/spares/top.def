VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
NONDEFAULTRULES 1 ;
    - wide_spacing
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 96
    ;
END NONDEFAULTRULES
COMPONENTS 12 ;
    - u_dist.capture_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 109512 20250 ) N ;
    - spare_00_inv INVx1_ASAP7_75t_R + PLACED ( 99576 10800 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 100224 10800 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 100440 10800 ) N ;
    - spare_00_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 100818 10800 ) N ;
    - spare_00_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 101196 10800 ) N ;
    - spare_00_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 101790 10800 ) N ;
    - spare_00_ao21 AO21x1_ASAP7_75t_R + PLACED ( 102384 10800 ) N ;
    - spare_00_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 102762 10800 ) N ;
    - spare_00_buf2 BUFx2_ASAP7_75t_R + PLACED ( 103464 10800 ) N ;
    - spare_00_hold HB1xp67_ASAP7_75t_R + PLACED ( 103788 10800 ) N ;
    - spare_00_buf4 BUFx4_ASAP7_75t_R + PLACED ( 107136 10800 ) N ;
END COMPONENTS
PINS 1 ;
    - rast_valid + NET rast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 110016 0 ) N ;
END PINS
NETS 2 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_inv A ) ( spare_00_nand2 A ) ( spare_00_nand2 B ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_aoi22 A1 ) ( spare_00_aoi22 A2 ) ( spare_00_aoi22 B1 ) ( spare_00_aoi22 B2 ) ( spare_00_oai22 A1 ) ( spare_00_oai22 A2 ) ( spare_00_oai22 B1 ) ( spare_00_oai22 B2 ) ( spare_00_ao21 A1 ) ( spare_00_ao21 A2 ) ( spare_00_ao21 B ) ( spare_00_xor2 A ) ( spare_00_xor2 B ) ( spare_00_buf2 A ) ( spare_00_hold A ) ( spare_00_buf4 A ) + USE SIGNAL ;
    - rast_valid ( PIN rast_valid ) ( u_dist.capture_valid$_DFF_P_ D ) + USE SIGNAL + NONDEFAULTRULE wide_spacing
      + ROUTED M4 ( 110016 0 ) ( * 20250 ) ;
END NETS
END DESIGN
