VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grazer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 16 ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_inv_0 INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_inv_1 INVx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_buf_0 BUFx4f_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 19000 1080 ) N ;
    - u_fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - u_fill_1 FILLERxp5_ASAP7_75t_L + PLACED ( 14054 1080 ) N ;
    - u_decap_0 DECAPx2_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - u_decap_1 DECAPx2_ASAP7_75t_L + PLACED ( 16000 1080 ) N ;
END COMPONENTS
END DESIGN
