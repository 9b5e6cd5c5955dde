VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 19.958 6.988 20 7.012 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 16 1 18 9 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 5 20 10 ;
      RECT 0 0 14 5 ;
    LAYER M2 ;
      RECT 0 5 20 10 ;
      RECT 0 0 14 5 ;
    LAYER M3 ;
      RECT 0 5 20 10 ;
      RECT 0 0 14 5 ;
    LAYER M4 ;
      RECT 0 5 20 10 ;
      RECT 0 0 14 5 ;
    LAYER M5 ;
      RECT 0 5 20 10 ;
      RECT 0 0 14 5 ;
    LAYER M6 ;
      RECT 0 5 20 10 ;
      RECT 0 0 14 5 ;
    LAYER M7 ;
      RECT 0 5 20 10 ;
      RECT 0 0 14 5 ;
    LAYER M8 ;
      RECT 0 0 20 10 ;
    LAYER M9 ;
      RECT 0 0 20 10 ;
  END
END block

END LIBRARY
