source flow/common.tcl

# The figures are those of the functional mode, as sign-off times it, without the flow's
# open test inputs
load_stage 3_4_detail_place constraints/func.sdc

set block [ord::get_db_block]
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/place_hold_paths.txt
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]

# WORST PATHS BY UNIT
# A unit is the first level of the instance name at the path's end, with its generate index
# left out; registers of the top itself count under the top
set units [dict create]
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 1e3] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set parts [split [string map {\\ {}} $end] /]
    set unit [expr {[llength $parts] > 2 ? [lindex $parts 0] : $::env(DESIGN_TOP)}]
    regsub -all {\[\d+\]} $unit {[*]} unit
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $start $end]
    }
    dict lappend counts $unit 1
}
set table [open $build/reports/place_paths_by_unit.txt w]
puts $table [format "%-34s %9s %6s  %s" unit slack ends "worst path"]
foreach unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::units $a] 0] < [lindex [dict get $::units $b] 0] ? -1 : 1}
}}} [dict keys $units]] {
    lassign [dict get $units $unit] slack start end
    puts $table [format "%-34s %9.3f %6d  %s -> %s" $unit $slack [llength [dict get $counts $unit]] $start $end]
}
close $table

# AREA
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# CONGESTION
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2-met4 0.3
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> overflow]} {
    error "no congestion total in the global route's report"
}

set summary [open $build/reports/place_summary.txt w]
puts $summary [format "setup_wns_ns    %.3f" [expr {$setup_wns * 1e9}]]
puts $summary [format "setup_tns_ns    %.3f" [expr {$setup_tns * 1e9}]]
puts $summary [format "hold_wns_ns     %.3f" [expr {$hold_wns * 1e9}]]
puts $summary [format "cells           %d" $cells]
puts $summary [format "cell_area_um2   %.0f" $cell_area]
puts $summary [format "tap_area_um2    %.0f" $tap_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "overflow        %d" $overflow]
close $summary
