# ig_data[0] stands 1.2 um in from the west edge, under the obstructions of every layer
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dargaville_xc
  FOREIGN dargaville_xc 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  29.6 0 29.74 0.49 ;
    END
  END clk_core
  PIN eg_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  59.2 23.79 60 24.09 ;
    END
  END eg_data[0]
  PIN eg_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  59.2 20.39 60 20.69 ;
    END
  END eg_valid[0]
  PIN ig_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1.2 23.79 2 24.09 ;
    END
  END ig_data[0]
  PIN ig_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 27.19 0.8 27.49 ;
    END
  END ig_data[1]
  PIN ig_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 20.39 0.8 20.69 ;
    END
  END ig_valid[0]
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  32.36 0 32.5 0.49 ;
    END
  END rst_core_n
  PIN vccd1
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  1 24.4 59 27.6 ;
        RECT  1 4.4 59 7.6 ;
    END
  END vccd1
  PIN vssd1
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  1 34.4 59 37.6 ;
        RECT  1 14.4 59 17.6 ;
    END
  END vssd1
  OBS
    LAYER li1 ;
     RECT  0 0 60 40 ;
    LAYER met1 ;
     RECT  0 0 60 40 ;
    LAYER met2 ;
     RECT  0 0 60 40 ;
    LAYER met3 ;
     RECT  0 0 60 40 ;
    LAYER met4 ;
     RECT  0 0 60 40 ;
  END
END dargaville_xc
END LIBRARY
