VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nowra_dss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2142 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_oex.u_lane0.g_macro.u_pat0.u_ram fakeram_256x128 + FIXED ( 2160 30000 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
    - spare_00_sdfh SDFHx1_ASAP7_75t_L + PLACED ( 60540 2160 ) N ;
    - spare_01_sdfh SDFHx1_ASAP7_75t_L + PLACED ( 62160 2160 ) N ;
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
NETS 3 ;
    - vec_valid ( PIN vec_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( spare_01_sdfh CLK ) + USE SIGNAL ;
    - spare_00_lo ( spare_00_tielo L ) ( spare_00_sdfh CLK ) ( spare_00_sdfh D ) ( spare_00_sdfh SI ) ( spare_00_sdfh SE )
      ( spare_01_sdfh D ) ( spare_01_sdfh SI ) ( spare_01_sdfh SE ) + USE SIGNAL ;
END NETS
END DESIGN
