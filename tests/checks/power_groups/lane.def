VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blic_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - u_row0.u_ram fakeram7_256x32 + FIXED ( 2000 2000 ) N ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 20250 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22000 20250 ) N ;
    - u_coder.clockgate$_0 ICGx1_ASAP7_75t_R + PLACED ( 24000 20250 ) N ;
    - clkbuf_0_u_coder__0001_ BUFx8_ASAP7_75t_R + SOURCE TIMING + PLACED ( 26000 20250 ) N ;
    - u_coder.state$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 20520 ) FS ;
    - u_coder.table$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 20520 ) FS ;
    - u_coder.mixed$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 28000 20520 ) FS ;
    - _100_ AND2x2_ASAP7_75t_R + PLACED ( 28000 20250 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 20250 ) N ;
    - stray_cell_7 INVx1_ASAP7_75t_R + PLACED ( 31000 20250 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32000 20250 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 33000 20250 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 20250 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( u_coder.clockgate$_0 CLK )
      ( _100_ A ) + USE CLOCK
      + ROUTED M2 ( 20100 20300 ) ( 28100 * ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_coder.state$_SDFFE_PP0P_ CLK ) ( u_row0.u_ram clk ) + USE CLOCK ;
    - u_coder._0001_ ( u_coder.clockgate$_0 GCLK ) ( clkbuf_0_u_coder__0001_ A ) + USE CLOCK ;
    - clknet_0_u_coder__0001_ ( clkbuf_0_u_coder__0001_ Y ) ( u_coder.table$_DFFE_PP_ CLK ) + USE CLOCK ;
    - u_coder._0200_ ( _100_ Y ) ( u_coder.mixed$_DFF_P_ CLK ) + USE SIGNAL ;
    - enable ( u_coder.state$_SDFFE_PP0P_ QN ) ( _100_ B ) ( u_coder.clockgate$_0 ENA ) ( hold1 A ) + USE SIGNAL ;
    - net5 ( hold1 Y ) ( u_coder.table$_DFFE_PP_ D ) ( stray_cell_7 A ) ( rebuffer3 A ) + USE SIGNAL ;
END NETS
END DESIGN
