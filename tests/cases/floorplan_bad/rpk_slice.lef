VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rpk_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.004 0 50.028 0.192 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 100 40 ;
    LAYER M2 ;
      RECT 0 0 100 40 ;
    LAYER M3 ;
      RECT 0 0 100 40 ;
    LAYER M4 ;
      RECT 0 0 100 40 ;
    LAYER M5 ;
      RECT 0 0 100 40 ;
  END
END rpk_slice
END LIBRARY
