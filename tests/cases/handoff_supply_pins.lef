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
      LAYER M6 ;
        RECT  0 100 0.2 100.544 ;
      LAYER M7 ;
        RECT  10 0 10.544 0.2 ;
        RECT  10 271.96 10.544 272.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  20 0 20.544 0.2 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  0 0 408.24 272.16 ;
    LAYER M7 ;
     RECT  0 0 136.08 272.16 ;
     RECT  272.16 0 408.24 272.16 ;
  END
END hlu
END LIBRARY
