VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nowra_dss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2142 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_oex.u_lane0.g_macro.u_pat0.u_ram fakeram_256x128 + FIXED ( 2160 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - vec_valid + NET vec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -34 ) ( 12 34 )
        + PLACED ( 120000 60000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -34 ) ( 12 34 )
        + PLACED ( 60000 120000 ) N ;
END PINS
NETS 2 ;
    - vec_valid ( PIN vec_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
