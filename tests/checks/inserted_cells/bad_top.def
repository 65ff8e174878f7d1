VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 170000 ) ;
COMPONENTS 7 ;
    - u_lane0 blic_lane + FIXED ( 5000 60000 ) N ;
    - u_lane1 blic_lane + FIXED ( 93008 60000 ) N ;
    - u_lane2 blic_lane + FIXED ( 181016 60000 ) N ;
    - u_lane3 blic_lane + FIXED ( 269024 60000 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - stray_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 100000 10000 ) FS ;
END COMPONENTS
PINS 2 ;
    - link_ready + NET link_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 339958 10000 ) N ;
    - link_valid + NET link_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 339958 12000 ) N ;
END PINS
NETS 4 ;
    - link_ready ( PIN link_ready ) ( _100_ A ) + USE SIGNAL
      + ROUTED M4 ( 20100 10000 ) ( 339958 * ) ;
    - _200_ ( _100_ Y ) ( load_slew1 A ) + USE SIGNAL
      + ROUTED M2 ( 20200 10100 ) ( 60100 * ) ;
    - net1 ( load_slew1 Y ) ( stray_buffer_7 A ) + USE SIGNAL
      + ROUTED M2 ( 60300 10100 ) ( 100100 * ) ;
    - link_valid ( stray_buffer_7 Y ) ( PIN link_valid ) + USE SIGNAL
      + ROUTED M4 ( 100300 12000 ) ( 339958 * ) ;
END NETS
END DESIGN
