VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 4 ;
    - n_long_a ( g_0 Y ) ( g_1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * )
      NEW M3 ( 2000 1000 ) ( * 31000 )
      NEW M2 ( 2000 1000 ) VIA23 ;
    - n_long_b ( g_2 Y ) ( g_3 A ) + USE SIGNAL
      + ROUTED M3 ( 5000 1000 ) ( * 26000 )
      NEW M2 ( 5000 26000 ) ( 6000 * ) ;
    - n_long_c ( g_4 Y ) ( g_5 A ) + USE SIGNAL
      + ROUTED M2 ( 8000 2000 ) ( 40000 * )
      NEW M2 ( 40000 2000 ) RECT ( -23 -9 0 9 ) ;
    - n_short ( g_6 Y ) ( g_7 A ) + USE SIGNAL
      + ROUTED M2 ( 9000 3000 ) ( 12000 * ) ;
END NETS
END DESIGN
