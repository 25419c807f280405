VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dargaville_xc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2420000 1600000 ) ;
COMPONENTS 6 ;
    - g_bank\[0\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70460 70000 ) N ;
    - TAP_TAPCELL_ROW_200_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 554880 ) N ;
    - u_time_base/slot_q\[0\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 554880 ) N ;
    - u_time_base/_001_ sky130_fd_sc_hd__nand2_2 + PLACED ( 120060 554880 ) N ;
    - u_time_base/_002_ sky130_fd_sc_hd__clkinv_1 + PLACED ( 122360 554880 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 124200 554880 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1725690 245 ) N ;
END PINS
SPECIALNETS 1 ;
    - vccd1 ( * VPWR ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 10120 20400 ) ( 2400000 20400 ) ;
END SPECIALNETS
END DESIGN
