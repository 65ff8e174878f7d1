VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blic_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
    - pix_valid ( PIN pix_valid ) ( u_template.and_a B ) + USE SIGNAL
      + ROUTED M2 ( 0 1000 ) ( 3000 * )
      NEW M3 ( 3000 1000 ) ( * 2500 ) ;
    - u_input.data_q ( u_input.reg_q QN ) ( u_template.and_a A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 4000 * ) VIA23
      NEW M3 ( 4000 2000 ) ( * 3500 ) ;
    - u_template.sum ( u_template.and_a Y ) ( u_coder.state_d D ) + USE SIGNAL
      + ROUTED M2 ( 4000 3500 ) ( 6000 * ) ;
END NETS
END DESIGN
