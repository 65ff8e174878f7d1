VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - u_lane0 blic_lane + FIXED ( 10000 40000 ) N ;
    - u_buf0.u_sram.u_ram fakeram_256x64 + FIXED ( 150000 5000 ) N ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 100000 10260 ) N ;
    - u_framer.count$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 120000 10260 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 130000 10260 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 0 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_framer.count$_SDFF_PP0_ CLK ) ( u_buf0.u_sram.u_ram clk ) + USE CLOCK ;
END NETS
END DESIGN
