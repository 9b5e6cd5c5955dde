VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_bank fakeram_256x128 + FIXED ( 0 5000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - g_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - g_1 NAND2xp5_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - g_2 INVx1_ASAP7_75t_L + PLACED ( 972 0 ) N ;
    - g_3 INVx1_ASAP7_75t_L + PLACED ( 1188 0 ) N ;
    - g_4 BUFx2_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
    - g_5 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - g_6 NAND2xp5_ASAP7_75t_SL + PLACED ( 1836 0 ) N ;
    - g_7 NAND2xp5_ASAP7_75t_SL + PLACED ( 2052 0 ) N ;
    - g_8 INVx1_ASAP7_75t_SL + PLACED ( 2268 0 ) N ;
    - g_9 INVx1_ASAP7_75t_SL + PLACED ( 2484 0 ) N ;
END COMPONENTS
END DESIGN
