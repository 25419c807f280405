VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dargaville_xc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 29670 245 ) N ;
    - eg_data[0] + NET eg_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 59600 23940 ) N ;
    - eg_valid[0] + NET eg_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 59600 20540 ) N ;
    - ig_data[0] + NET ig_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 23940 ) N ;
    - ig_data[1] + NET ig_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 27340 ) N ;
    - ig_valid[0] + NET ig_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 20540 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 32430 245 ) N ;
    - vccd1 + NET vccd1 + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -29000 -1600 ) ( 29000 1600 )
        + LAYER met5 ( -29000 -21600 ) ( 29000 -18400 )
        + FIXED ( 30000 26000 ) N ;
    - vssd1 + NET vssd1 + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -29000 -1600 ) ( 29000 1600 )
        + LAYER met5 ( -29000 -21600 ) ( 29000 -18400 )
        + FIXED ( 30000 36000 ) N ;
END PINS
SPECIALNETS 2 ;
    - vccd1 ( PIN vccd1 ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 13800 2000 ) ( 13800 38000 )
      NEW met5 3200 + SHAPE STRIPE ( 1000 26000 ) ( 59000 26000 )
      NEW met5 3200 + SHAPE STRIPE ( 1000 6000 ) ( 59000 6000 ) ;
    - vssd1 ( PIN vssd1 ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 41400 2000 ) ( 41400 38000 )
      NEW met5 3200 + SHAPE STRIPE ( 1000 36000 ) ( 59000 36000 )
      NEW met5 3200 + SHAPE STRIPE ( 1000 16000 ) ( 59000 16000 ) ;
END SPECIALNETS
END DESIGN
