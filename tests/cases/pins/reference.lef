VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  10.728 0 11.272 1 ;
    END
    PORT
      LAYER M7 ;
        RECT  10.728 19 11.272 20 ;
    END
  END VDD
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.084 ;
    END
  END core_clk
  PIN desc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.192 0.084 12.216 ;
    END
  END desc_data[0]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 8.64 40 8.664 ;
    END
  END out_data[0]
  OBS
    LAYER M1 ;
     RECT  0 0 40 20 ;
  END
END small_block

END LIBRARY
