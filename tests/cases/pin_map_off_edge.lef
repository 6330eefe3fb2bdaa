VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hlu
  FOREIGN hlu 0 0 ;
  CLASS BLOCK ;
  SIZE 408.24 BY 272.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  204.12 0 204.138 0.038 ;
    END
  END clk
  PIN lk0_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.36 0.084 87.384 ;
    END
  END lk0_key[0]
  PIN res0_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  200 100 200.084 100.024 ;
    END
  END res0_hit
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  10 0 10.544 0.2 ;
    END
  END VDD
  OBS
    LAYER M6 ;
     RECT  0 0 408.24 272.16 ;
  END
END hlu
END LIBRARY
