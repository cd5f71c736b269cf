# ------------------------------------------------------------------------------
# lef_bad.lef : abstract with misplaced pins and a blocked M8
# ------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO trm
  FOREIGN trm 0 0 ;
  CLASS BLOCK ;
  SIZE 191.808 BY 239.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 0 95.928 0.4 ;
    END
  END clk
  PIN host_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  191.408 120.0 191.808 120.024 ;
    END
  END host_req_valid
  PIN mem_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.408 100.0 191.808 100.024 ;
    END
  END mem_req_valid
  PIN cmp_abort
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  78.144 200.0 78.168 200.4 ;
    END
  END cmp_abort
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  188.924 2.151 189.468 237.609 ;
      LAYER M8 ;
        RECT  2.16 10.0 189.648 11.6 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 191.808 239.76 ;
    LAYER M7 ;
     RECT  0 0 191.808 120.0 ;
    LAYER M8 ;
     RECT  0 0 191.808 239.76 ;
  END
END trm

END LIBRARY
