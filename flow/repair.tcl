source flow/common.tcl
load_stage 3_2_scan_stitch

# ELECTRICAL
# scan_en now reaches every flop, so the fanout bound also gives it a buffer tree
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup -setup_margin $repair_setup_margin

save_stage 3_3_repair
