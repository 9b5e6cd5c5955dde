VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via12_rule + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 4  ;
END VIAS
NONDEFAULTRULES 1 ;
    - wide
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - cell_0 cell_a + PLACED ( 1000 1000 ) N ;
    - cell_1 cell_a + PLACED ( 14000 1000 ) FS ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 7000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -4000 ) ( 1000 4000 )
        + FIXED ( 17000 5000 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 15000 1000 ) ( 19000 5000 ) ;
    - LAYER M2 RECT ( 15000 1000 ) ( 19000 5000 ) ;
    - LAYER M3 RECT ( 15000 1000 ) ( 19000 5000 ) ;
    - LAYER M4 RECT ( 15000 1000 ) ( 19000 5000 ) ;
    - LAYER M5 RECT ( 15000 1000 ) ( 19000 5000 ) ;
    - LAYER M6 RECT ( 15000 1000 ) ( 19000 5000 ) ;
    - LAYER M7 RECT ( 15000 1000 ) ( 19000 5000 ) ;
    - PLACEMENT RECT ( 15000 1000 ) ( 19000 5000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 14900 1000 ) via12_rule
      NEW M8 400 + SHAPE STRIPE ( 1000 3000 ) ( 19500 3000 )
      NEW M9 2000 + SHAPE STRIPE ( 17000 1000 ) ( 17000 9000 ) ;
END SPECIALNETS
NETS 2 ;
    - data_in ( PIN data_in ) ( cell_1 A ) + USE SIGNAL
      + ROUTED M4 ( 19958 7000 ) ( 14250 * ) VIA34
      NEW M3 ( 14250 7000 ) ( * 1135 ) VIA23
      NEW M2 ( 14250 1135 ) RECT ( -40 -9 0 9 ) ;
    - clock_leaf ( cell_0 CLK ) ( cell_1 CLK ) + USE CLOCK + NONDEFAULTRULE wide
      + ROUTED M3 ( 1250 1135 ) ( * 8000 )
      NEW M3 ( 13000 8000 ) TAPER ( * 1200 )
      NEW M3 ( 16000 7000 ) ( * 3000 ) ;
END NETS
END DESIGN
