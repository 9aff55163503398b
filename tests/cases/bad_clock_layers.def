VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;
COMPONENTS 7 ;
    - u_root BUFx4f_ASAP7_75t_L + PLACED ( 10000 19980 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 30000 19980 ) N ;
    - u_branch BUFx4f_ASAP7_75t_L + PLACED ( 30000 29970 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 19980 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 40000 20250 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 40000 29970 ) N ;
    - u_reg_flop SDFHx1_ASAP7_75t_L + PLACED ( 10000 5130 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20115 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5265 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK
      + ROUTED M4 ( 0 20115 ) ( 500 * ) VIA45
      NEW M6 ( 500 20115 ) VIA56
      NEW M6 ( 500 20115 ) ( 10027 * )
      NEW M6 ( 10027 20115 ) VIA56
      NEW M5 ( 10027 20115 ) VIA45
      NEW M4 ( 10027 20115 ) VIA34
      NEW M3 ( 10027 20115 ) VIA23
      NEW M2 ( 10027 20115 ) VIA12 ;
    - clk_root ( u_root Y ) ( u_gate CLK ) ( u_branch A ) + USE CLOCK
      + ROUTED M6 ( 10400 20115 ) VIA56
      NEW M5 ( 10400 20115 ) VIA45
      NEW M4 ( 10400 20115 ) VIA34
      NEW M3 ( 10400 20115 ) VIA23
      NEW M2 ( 10400 20115 ) VIA12
      NEW M6 ( 10400 20115 ) ( 30500 * )
      NEW M6 ( 30500 20115 ) VIA56
      NEW M5 ( 30500 20115 ) VIA45
      NEW M4 ( 30500 20115 ) VIA34
      NEW M3 ( 30500 20115 ) VIA23
      NEW M2 ( 30500 20115 ) VIA12
      NEW M6 ( 30027 20115 ) VIA56
      NEW M5 ( 30027 20115 ) VIA45
      NEW M4 ( 30027 20115 ) VIA34
      NEW M3 ( 30027 20115 ) ( * 30105 )
      NEW M3 ( 30027 30105 ) VIA23
      NEW M2 ( 30027 30105 ) VIA12 ;
    - clk_gated ( u_gate GCLK ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 30900 20115 ) ( 40090 * )
      NEW M2 ( 30900 20115 ) VIA12
      NEW M2 ( 40090 20115 ) VIA12
      NEW M3 ( 40090 20115 ) ( * 20385 ) VIA23
      NEW M2 ( 40090 20385 ) VIA12
      NEW M3 ( 40090 20115 ) VIA23 ;
    - clk_branch ( u_branch Y ) ( u_flop_2 CLK ) + USE CLOCK
      + ROUTED M2 ( 30400 30105 ) ( 40090 * )
      NEW M2 ( 30400 30105 ) VIA12
      NEW M2 ( 40090 30105 ) VIA12 ;
    - reg_clk ( PIN reg_clk ) ( u_reg_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 0 5265 ) ( 10090 * )
      NEW M4 ( 10090 5265 ) VIA34
      NEW M3 ( 10090 5265 ) VIA23
      NEW M2 ( 10090 5265 ) VIA12 ;
END NETS
END DESIGN
