source flow/common.tcl
load_stage 3_3_repair

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_detail_place
