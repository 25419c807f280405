VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dargaville_xc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2420000 1600000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5217 BY 581 STEP 460 2720 ;
COMPONENTS 11 ;
    - g_bank\[0\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70000 70000 ) N ;
    - g_bank\[1\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 660000 70000 ) N ;
    - g_bank\[2\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1250000 70000 ) N ;
    - g_bank\[3\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1840000 70000 ) N ;
    - g_bank\[4\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70000 1100000 ) FS ;
    - g_bank\[5\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 660000 1100000 ) FS ;
    - g_bank\[6\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1250000 1100000 ) FS ;
    - g_bank\[7\].u_ring_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1840000 1100000 ) FS ;
    - TAP_TAPCELL_ROW_200_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 554880 ) N ;
    - u_time_base/slot_q\[0\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 554880 ) N ;
    - u_time_base/_001_ sky130_fd_sc_hd__nand2_1 + PLACED ( 120060 554880 ) N ;
END COMPONENTS
END DESIGN
