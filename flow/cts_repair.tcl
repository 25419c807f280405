source flow/common.tcl
load_corners 4_1_cts
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# TIMING AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, which the constraints
# take from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# INSERTION AND SKEW
# Latency at the slow corner to each group of sinks, with the constraints' derates
estimate_parasitics -placement
proc sink_group {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *sram* $cell]} { return sram }
    if {[string match *sdlclkp* $cell]} { return gate }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] && [string match *sdlclkp* [get_property [get_cells -of_objects $driver] ref_name]]} { return gated }
    return flop
}
set groups [dict create]
foreach clock {clk_core clk_ref} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set key "$clock [sink_group $pin]"
        if {![dict exists $groups $key]} { dict set groups $key [list 1e9 -1e9 0] }
        lassign [dict get $groups $key] low high count
        dict set groups $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    }
}
set report [open $build/reports/cts_latency.txt w]
puts $report [format "%-9s %-6s %7s %9s %9s %9s" clock sinks count "min (ns)" "max (ns)" "skew (ns)"]
dict for {key value} $groups {
    lassign $value low high count
    puts $report [format "%-9s %-6s %7d %9.3f %9.3f %9.3f" {*}$key $count $low $high [expr {$high - $low}]]
}
close $report
report_clock_latency -clock clk_core > $build/reports/cts_clock_latency.txt

# SUMMARY
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 -corner slow > $build/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $build/reports/cts_hold_paths.txt
set summary [open $build/reports/cts_summary.txt w]
puts $summary [format "setup_wns_ns    %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns    %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns     %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $summary

save_stage 4_2_cts_repair
