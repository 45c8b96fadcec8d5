# expect: violations at the block
# Pins with clearances of the narrow spacing only (0.3 um on met3, 0.14 um
# on met2), which the router holds too small beside a wide obstruction.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO route_narrow
  CLASS BLOCK ;
  FOREIGN route_narrow 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 40.000 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 19.910 0.800 20.210 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 23.990 0.800 24.290 ;
    END
  END b
  PIN c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 19.940 0.000 20.080 0.485 ;
    END
  END c
  OBS
    LAYER li1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER met1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER met2 ;
      RECT 0.000 0.625 40.000 40.000 ;
      RECT 0.000 0.000 19.800 0.625 ;
      RECT 20.220 0.000 40.000 0.625 ;
    LAYER met3 ;
      RECT 1.100 0.000 40.000 40.000 ;
      RECT 0.000 0.000 1.100 19.610 ;
      RECT 0.000 20.510 1.100 23.690 ;
      RECT 0.000 24.590 1.100 40.000 ;
    LAYER met4 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER met5 ;
      RECT 0.000 0.000 40.000 40.000 ;
  END
END route_narrow

END LIBRARY
