source flow/settings.tcl

set build $::env(ECO_BUILD)
set kit   $::env(ECO_KIT)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# UPDATED KIT
# The routed design of the frozen flow is read with the updated libraries. Its technology still
# holds the old wire capacitance, so the updated values are copied into its routing layers
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

set tlef_file [open $kit/sky130_fd_sc_hd.tlef]
set tlef [read $tlef_file]
close $tlef_file
set updated_layers 0
foreach layer {met1 met2 met3 met4 met5} {
    if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $tlef -> body]} { error "no layer $layer in the updated technology LEF" }
    if {![regexp {CAPACITANCE CPERSQDIST ([-+0-9.eE]+) ;} $body -> area_cap]} { error "no area capacitance for $layer" }
    if {![regexp {EDGECAPACITANCE ([-+0-9.eE]+) ;} $body -> edge_cap]} { error "no edge capacitance for $layer" }
    set tech_layer [$tech findLayer $layer]
    $tech_layer setCapacitance $area_cap
    $tech_layer setEdgeCapacitance $edge_cap
    incr updated_layers
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set rules $kit/rules.openrcx.sky130A.max.calibre

# BANNED CELLS
# Each banned cell becomes the next size of the same function, in place
set banned_replacements {
    sky130_fd_sc_hd__clkbuf_1      sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkinv_1      sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__a2111oi_0     sky130_fd_sc_hd__a2111oi_1
    sky130_fd_sc_hd__o2111ai_1     sky130_fd_sc_hd__o2111ai_2
}
set banned_found 0
set banned_report [open $build/reports/eco_banned.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned_replacements $master]} continue
    set replacement [dict get $banned_replacements $master]
    $inst swapMaster [$db findMaster $replacement]
    puts $banned_report "[$inst getName] $master $replacement"
    incr banned_found
}
close $banned_report

# TIMING ON THE UPDATED KIT
proc report_timing_state {name} {
    global build rules block
    extract_parasitics -for_timing -ext_model_file $rules
    set latest 0.0
    set earliest 1e9
    set latest_pin ""
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e3} continue
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        set earliest [expr {min($earliest, $arrival)}]
    }
    set report [open $build/reports/eco_$name.txt w]
    puts $report [format "setup_wns_ns       %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    puts $report [format "setup_tns_ns       %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $report [format "hold_wns_ns        %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
    puts $report [format "clock_latest_ns    %.3f" $latest]
    puts $report [format "clock_skew_ns      %.3f" [expr {$latest - $earliest}]]
    puts $report "latest_sink        $latest_pin"
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_${name}_limits.txt
}
report_timing_state before

# REPAIR
# Repair runs only where the heavier wires broke a slack or a limit, and reroutes what it changed
set eco_hold_margin 0.05
remove_fillers
repair_routed_timing -hold_margin $eco_hold_margin -extract_args [list -ext_model_file $rules]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/eco_drc.rpt
set drc_file [open $build/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file

report_timing_state after
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 -corner slow \
    > $build/reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $build/reports/eco_hold_paths.txt

set summary [open $build/reports/eco_summary.txt w]
puts $summary "layers_updated     $updated_layers"
puts $summary "banned_replaced    $banned_found"
puts $summary "drc                $violations"
close $summary

write_db $build/7_1_kit_update.odb
write_def $build/7_1_kit_update.def
