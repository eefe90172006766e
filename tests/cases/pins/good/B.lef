# Cut down from the top's LEF of revision B to nine pins, with the outline of its die area (SIZE, ORIGIN and FOREIGN), which the built view lacks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO prc_top
  FOREIGN prc_top 0 -14.04 ;
  ORIGIN 0 -14.04 ;
  CLASS BLOCK ;
  SIZE 537.408 BY 342.36 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 173.328 0.084 173.352 ;
    END
  END clk
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 162.24 0.084 162.264 ;
    END
  END haddr[0]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 173.088 0.084 173.112 ;
    END
  END hclk
  PIN lkp0_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.76 356.316 5.784 356.4 ;
    END
  END lkp0_req_ready
  PIN lkp0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.896 356.316 4.92 356.4 ;
    END
  END lkp0_req_valid
  PIN lkp3_rsp_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  502.128 356.316 502.152 356.4 ;
    END
  END lkp3_rsp_hit
  PIN lkp4_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.712 14.04 5.736 14.124 ;
    END
  END lkp4_req_ready
  PIN lkp4_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.848 14.04 4.872 14.124 ;
    END
  END lkp4_req_valid
  PIN lkp7_rsp_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  502.08 14.04 502.104 14.124 ;
    END
  END lkp7_rsp_hit
END prc_top
END LIBRARY
