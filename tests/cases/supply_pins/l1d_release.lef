# Cut from release 1.0's LEF view (write_abstract_lef, as make views writes it): the header,
# two signal pins, the supply pins and the obstructions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO l1d
  FOREIGN l1d 0 0 ;
  CLASS BLOCK ;
  SIZE 146.88 BY 220.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.448 0.24 110.472 ;
    END
  END clk
  PIN l2_req_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.248 0.24 103.272 ;
    END
  END l2_req_addr[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  136.102 2.151 136.902 218.169 ;
        RECT  125.302 2.151 126.102 218.169 ;
        RECT  114.502 2.151 115.302 218.169 ;
        RECT  103.702 2.151 104.502 218.169 ;
        RECT  92.902 2.151 93.702 218.169 ;
        RECT  82.102 2.151 82.902 218.169 ;
        RECT  71.302 2.151 72.102 218.169 ;
        RECT  60.502 2.151 61.302 218.169 ;
        RECT  49.702 2.151 50.502 218.169 ;
        RECT  38.902 2.151 39.702 218.169 ;
        RECT  28.102 2.151 28.902 218.169 ;
        RECT  17.302 2.151 18.102 218.169 ;
        RECT  6.502 2.151 7.302 218.169 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  137.302 2.151 138.102 218.169 ;
        RECT  126.502 2.151 127.302 218.169 ;
        RECT  115.702 2.151 116.502 218.169 ;
        RECT  104.902 2.151 105.702 218.169 ;
        RECT  94.102 2.151 94.902 218.169 ;
        RECT  83.302 2.151 84.102 218.169 ;
        RECT  72.502 2.151 73.302 218.169 ;
        RECT  61.702 2.151 62.502 218.169 ;
        RECT  50.902 2.12 51.702 218.2 ;
        RECT  40.102 2.12 40.902 218.2 ;
        RECT  29.302 2.12 30.102 218.2 ;
        RECT  18.502 2.12 19.302 218.2 ;
        RECT  7.702 2.12 8.502 218.2 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER LVTP ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M1 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M2 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M3 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M4 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M5 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M6 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M7 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M8 ;
     RECT  0 2.005 144.72 218.291 ;
    LAYER M9 ;
     RECT  0 2.005 144.72 218.291 ;
  END
END l1d
END LIBRARY
