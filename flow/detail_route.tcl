source flow/common.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
load_corners 5_1_global_route

# ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold at the fast corner reads a few tens of picoseconds worse on extracted wires than on
# global routes, so the routed design is repaired once more and rerouted where it changed
set_propagated_clock [all_clocks]
set routed_hold_margin 0.05
repair_after_route $routed_hold_margin $platform/rcx_patterns.rules

detailed_route -check_only -output_drc $build/reports/route_drc_final.rpt
set drc_file [open $build/reports/route_drc_final.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 -corner slow \
    > $build/reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $build/reports/route_hold_paths.txt

set summary [open $build/reports/route_summary.txt w]
puts $summary [format "setup_wns_ns    %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns    %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns     %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "drc             $violations"
close $summary

save_stage 5_2_detail_route
