# View of the pinned case with data_in one track east of its DEF place
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO pinned
  FOREIGN pinned 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 59.9 0 60.1 0.72 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 80.54 0 80.74 0.72 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 199.28 50.06 200 50.26 ;
    END
  END data_out
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 100 ;
    LAYER Metal2 ;
      RECT 0 0 200 100 ;
    LAYER Metal3 ;
      RECT 0 0 200 100 ;
    LAYER Metal4 ;
      RECT 0 0 200 100 ;
    LAYER Metal5 ;
      RECT 0 0 200 100 ;
    LAYER TopMetal1 ;
      RECT 0 0 200 100 ;
  END
END pinned
END LIBRARY
