VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nowra_dss
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN nowra_dss 0 0 ;
  SIZE 245.160 BY 122.580 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 122.520 122.490 122.544 122.580 ;
    END
  END clk_core
  PIN vec_op_a[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 50.112 122.490 50.144 122.580 ;
    END
  END vec_op_a[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 19.200 2.160 20.800 120.420 ;
    END
  END VDD
END nowra_dss

END LIBRARY
