# The good case's LEF with lkp_req_valid moved from the south edge to the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO prc_slice
  FOREIGN prc_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 126.144 BY 153.36 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.728 153.276 55.752 153.36 ;
    END
  END clk
  PIN lkp_req_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.656 0 10.68 0.084 ;
    END
  END lkp_req_key[0]
  PIN lkp_req_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.52 0 11.544 0.084 ;
    END
  END lkp_req_key[1]
  PIN lkp_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 20.004 0.084 20.028 ;
    END
  END lkp_req_valid
  PIN lkp_rsp_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 0 94.344 0.084 ;
    END
  END lkp_rsp_hit
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 153.276 54.744 153.36 ;
    END
  END rst_n
  PIN srch_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.256 153.276 2.28 153.36 ;
    END
  END srch_credit
  PIN srch_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.248 153.276 1.272 153.36 ;
    END
  END srch_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 152.493 125.604 152.781 ;
        RECT  0.54 147.093 125.604 147.381 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 152.109 125.604 152.397 ;
        RECT  0.54 146.709 125.604 146.997 ;
    END
  END VSS
END prc_slice
END LIBRARY
