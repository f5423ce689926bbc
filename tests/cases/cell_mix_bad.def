VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nowra_dss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
- u_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- u_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
- u_add_0 FAx1_ASAP7_75t_SL + PLACED ( 2160 2430 ) FS ;
- u_add_1 FAx1_ASAP7_75t_SL + PLACED ( 4320 2430 ) FS ;
- u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
- u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 6480 2430 ) FS ;
- hold0 HB4xp67_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- hold1 HB4xp67_ASAP7_75t_L + PLACED ( 9180 2160 ) N ;
- hold2 HB4xp67_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2700 ) N ;
- FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
- u_ram fakeram_256x64 + FIXED ( 12000 2160 ) N ;
END COMPONENTS
END DESIGN
