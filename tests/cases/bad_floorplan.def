VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dargaville_xc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3168940 1991040 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6845 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1977440 FS DO 6845 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - g_bank\[0\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 90620 62560 ) N ;
    - g_bank\[1\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 858820 62560 ) N ;
    - g_bank\[2\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1627020 62560 ) FS ;
    - g_bank\[3\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2395220 62560 ) N ;
    - g_bank\[4\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 90620 1511940 ) FS ;
    - g_bank\[5\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 858820 1511940 ) FS ;
    - g_bank\[6\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1627020 1511940 ) FS ;
    - g_bank\[7\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2395220 1511940 ) FS ;
    - first_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 900000 ) N ;
    - second_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1520000 900000 ) N ;
    - near_sram sky130_fd_sc_hd__buf_2 + PLACED ( 780000 300000 ) N ;
    - tie sky130_fd_sc_hd__conb_1 + PLACED ( 1540000 900000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 1587230 245 ) N ;
    - ig_data[0] + NET ig_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 3168540 615740 ) N ;
    - eg_data[0] + NET eg_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -400 -150 ) ( 400 150 ) + FIXED ( 3168540 615740 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 1551350 245 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 1614830 245 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( first_q CLK ) ( second_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SCD ) + USE SIGNAL ;
    - first_out ( first_q Q ) ( second_q SCD ) ( tie LO ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( second_q Q ) + USE SIGNAL
      + ROUTED met5 ( 1614830 245 ) ( 1614830 900000 ) ;
    - eg_data[0] ( PIN eg_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
