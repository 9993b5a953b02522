VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small
  CLASS BLOCK ;
  SIZE 100.0 BY 50.0 ;
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10 0.084 10.024 ;
    END
  END desc_valid
  PIN out_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.916 10 100 10.024 ;
    END
  END out_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 50 0 50.024 0.084 ;
    END
  END core_clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT 60 0 60.024 0.084 ;
    END
  END ring_clk
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 3 20 3.544 21 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT 0 0 80 50 ;
     RECT 87.5 37.5 100.0 50.0 ;
    LAYER M2 ;
     RECT 0 0 80 50 ;
     RECT 87.5 37.5 100.0 50.0 ;
    LAYER M3 ;
     RECT 0 0 80 50 ;
     RECT 87.5 37.5 100.0 50.0 ;
    LAYER M4 ;
     RECT 0 0 80 50 ;
    LAYER M5 ;
     RECT 0 0 80 50 ;
     RECT 87.5 37.5 100.0 50.0 ;
    LAYER M6 ;
     RECT 0 0 80 50 ;
     RECT 87.5 37.5 100.0 50.0 ;
    LAYER M7 ;
     RECT 0 0 80 50 ;
     RECT 87.5 37.5 100.0 50.0 ;
  END
END small

END LIBRARY
