VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.018 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M5

LAYER V5
  TYPE CUT ;
  WIDTH 0.018 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
  WIDTH 0.018 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
END M7

LAYER V7
  TYPE CUT ;
  WIDTH 0.018 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.04 ;
END M8

LAYER V8
  TYPE CUT ;
  WIDTH 0.018 ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.04 ;
END M9

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.02 -0.009 0.02 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.012 -0.018 0.012 0.018 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.026 -0.009 0.026 0.009 ;
  LAYER V3 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M4 ;
    RECT -0.012 -0.03 0.012 0.03 ;
END VIA34

MACRO cell_a
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
END cell_a

END LIBRARY
