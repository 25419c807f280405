source flow/common.tcl
load_stage 2_2_scan_swap

tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_3_tapcell
