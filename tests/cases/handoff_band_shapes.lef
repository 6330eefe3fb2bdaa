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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  133.696 0 134.24 272.16 ;
        RECT  200.112 0 200.656 272.16 ;
    END
  END VDD
  OBS
    LAYER M6 ;
     RECT  0 0 408.24 272.16 ;
    LAYER M7 ;
     RECT  0 0 136.08 272.16 ;
     RECT  270.0 0 408.24 272.16 ;
  END
END hlu
END LIBRARY
