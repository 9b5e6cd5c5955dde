VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 246672 177120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3840 BY 1 STEP 54 0 ;
ROW ROW_639 asap7sc7p5t 2160 174690 FS DO 4488 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_bank_array.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 42768 2160 ) FN ;
    - u_bank_array.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 67500 2160 ) N ;
    - u_bank_array.g_bank\[2\].u_bank.u_macro fakeram_256x128 + FIXED ( 84240 2160 ) FN ;
    - u_bank_array.g_bank\[3\].u_bank.u_macro fakeram_256x128 + FIXED ( 108972 2160 ) N ;
    - u_bank_array.g_bank\[4\].u_bank.u_macro fakeram_256x128 + FIXED ( 125712 2160 ) FN ;
    - u_bank_array.g_bank\[5\].u_bank.u_macro fakeram_256x128 + FIXED ( 150444 2160 ) N ;
    - u_bank_array.g_bank\[6\].u_bank.u_macro fakeram_256x128 + FIXED ( 167184 2160 ) FN ;
    - u_bank_array.g_bank\[7\].u_bank.u_macro fakeram_256x128 + FIXED ( 191916 2160 ) N ;
    - u_failover.u_fill_0.u_macro fakeram7_64x256 + FIXED ( 2160 128160 ) FN ;
    - u_failover.u_fill_1.u_macro fakeram7_64x256 + FIXED ( 2160 81360 ) FN ;
    - u_tag_store.u_array_0.u_macro fakeregfile_64x64 + FIXED ( 114912 138288 ) N ;
    - u_tag_store.u_array_1.u_macro fakeregfile_64x64 + FIXED ( 123282 138288 ) FN ;
    - u_window_state.u_array_0.u_macro fakeregfile_128x64 + FIXED ( 114912 95424 ) N ;
    - u_window_state.u_array_1.u_macro fakeregfile_128x64 + FIXED ( 123282 95424 ) FN ;
END COMPONENTS
END DESIGN
