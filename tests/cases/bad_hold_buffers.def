VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dargaville_xc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 86 BY 3 STEP 460 2720 ;
COMPONENTS 8 ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 10880 ) N ;
    - u_time_base/slot_q\[0\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 11040 10880 ) N ;
    - u_time_base/slot_q\[1\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 11040 13600 ) FS ;
    - u_time_base/_001_ sky130_fd_sc_hd__nand2_1 + PLACED ( 21160 10880 ) N ;
    - u_time_base/_002_ sky130_fd_sc_hd__xor2_1 + PLACED ( 21160 13600 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 24840 10880 ) N ;
    - u_time_base/hold2 sky130_fd_sc_hd__buf_1 + PLACED ( 24840 13600 ) FS ;
    - u_time_base/_003_ sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 28520 10880 ) N ;
END COMPONENTS
END DESIGN
