source flow/common.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
load_corners 4_2_cts_repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# ROUTE
# The router ends early when two rounds gain little; the last tracks of overflow in the middle
# of the band need the full count of rounds
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $build/reports/global_route_congestion.rpt -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> overflow]} {
    error "no congestion total in the global route's report"
}

# REPAIR ON ROUTED WIRES
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# The SRAM inputs now carry a gate area, so long nets into the macros are repaired too
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# TIMING
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 -corner slow \
    > $build/reports/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $build/reports/global_route_hold_paths.txt

set summary [open $build/reports/global_route_summary.txt w]
puts $summary [format "setup_wns_ns    %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns    %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns     %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary [format "overflow        %d" $overflow]
close $summary

# Overflow counts against the capacity less the held-back shares. A gcell edge over its full
# capacity stops the flow; one that only reaches into the held-back share is reported
set full_overflow [expr {$overflow > 0 && ![regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]}]
set summary [open $build/reports/global_route_summary.txt a]
puts $summary [format "full_overflow   %d" $full_overflow]
close $summary

save_stage 5_1_global_route
if {$full_overflow} { error "global route overflows the full capacity of some gcell edges" }
