source flow/common.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
load_corners 5_2_detail_route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off asks for a buffer between every switching port and the logic. Repair left about
# half of the data ports without one, so each port gets a buffer beside its pin
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]
set port_buffer sky130_fd_sc_hd__buf_4
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTE
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
set routed_hold_margin 0.05
repair_after_route $routed_hold_margin $platform/rcx_patterns.rules
detailed_route -check_only -output_drc $build/reports/eco_drc_final.rpt
set drc_file [open $build/reports/eco_drc_final.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 -corner slow \
    > $build/reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $build/reports/eco_hold_paths.txt

set summary [open $build/reports/eco_summary.txt w]
puts $summary [format "setup_wns_ns    %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns    %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns     %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "port_buffers    $port_buffers"
puts $summary "drc             $violations"
close $summary

save_stage 6_1_eco
