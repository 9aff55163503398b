VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grazer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 80000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 70200 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_notch INVx1_ASAP7_75t_L + PLACED ( 90000 70200 ) N ;
    - g_bank\[0\].u_bank.u_sram_low.u_macro fakeram_256x128 + FIXED ( 0 0 ) S ;
    - u_park.u_next_0.u_macro fakeram7_256x32 + FIXED ( 40000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - ev_valid + NET ev_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 108000 20000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 20000 16 ) N ;
END PINS
NETS 2 ;
    - ev_valid ( PIN ev_valid ) ( u_notch A ) ;
    - res_valid ( PIN res_valid ) ( u_notch Y ) ;
END NETS
END DESIGN
