VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk + HARDSPACING + LAYER Metal4 WIDTH 400 SPACING 420 + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES

COMPONENTS 5 ;
    - clock_gate sg13g2_slgcp_1 + PLACED ( 30240 18900 ) N ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 20160 18900 ) N ;
    - core_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 40320 18900 ) N ;
    - core_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 60480 18900 ) N ;
    - link_flop sg13g2_sdfrbpq_1 + PLACED ( 80640 18900 ) N ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 10080 360 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 119640 30240 ) N ;
END PINS

NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 10080 360 ) ( 10080 20580 ) ( 23085 20580 ) Via3_YX
      NEW Metal3 ( 23085 20580 ) Via2_YX
      NEW Metal2 ( 23085 20580 ) Via1_XY ;
    - core_gate_feed ( clock_buffer X ) ( clock_gate CLK ) ( core_flop_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 22080 21000 ) ( 32000 21000 ) ( 52000 21000 ) ;
    - core_gated ( clock_gate GCLK ) ( core_flop_1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 36000 21000 ) ( 72000 21000 ) ;
    - link_clk ( PIN link_clk ) ( link_flop CLK ) + USE CLOCK
      + ROUTED Metal3 ( 119640 30240 ) ( 92000 30240 ) ;
END NETS

END DESIGN
