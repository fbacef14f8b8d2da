VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pinned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60000 360 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 80160 360 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 199640 50160 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER Metal1 RECT ( 0 0 ) ( 50000 30000 ) ;
    - LAYER Metal2 RECT ( 0 0 ) ( 50000 30000 ) ;
    - LAYER Metal3 RECT ( 0 0 ) ( 50000 30000 ) ;
    - LAYER Metal4 RECT ( 0 0 ) ( 50000 30000 ) ;
    - LAYER Metal5 RECT ( 0 0 ) ( 50000 30000 ) ;
    - LAYER TopMetal1 RECT ( 0 0 ) ( 50000 30000 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 70000 50000 ) ;
END BLOCKAGES
END DESIGN
