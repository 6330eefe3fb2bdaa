VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M7

LAYER V7
  TYPE CUT ;
  WIDTH 0.032 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
END M8

VIA VIA78 Default
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
  LAYER M8 ;
    RECT -0.027 -0.020 0.027 0.020 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA78

END LIBRARY
