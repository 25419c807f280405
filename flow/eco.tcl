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

# LONG WIRES
# Timing-driven placement can leave a driver far from all of its loads. On such a net the
# wire's own resistance and capacitance set the slew at the loads, whatever drives it: one
# inverter 2.7 mm from its three loads in the read crossbar reached 1.19 ns on the router's
# extraction and 1.6 ns, over the limit of 1.5 ns, in sign-off's. Each net whose nearest
# load lies more than routed_long_wire from its driver and whose slowest load sees more
# than routed_slew_aim at the slow corner gets a buffer halfway to its loads, which drives
# them all, and is legalised and routed again
proc long_slow_nets {block min_distance slew_aim} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        lassign [$driver getAvgXY] ok dx dy
        set nearest ""
        set sx 0
        set sy 0
        foreach load $loads {
            lassign [$load getAvgXY] ok lx ly
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
        if {$nearest < $min_distance * $dbu} continue
        set slowest 0.0
        set pins {}
        foreach load $loads {
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            lappend pins $pin
            set slew [get_property $pin slew_max]
            if {$slew > $slowest} { set slowest $slew }
        }
        if {$slowest <= $slew_aim} continue
        set count [llength $loads]
        set mx [expr {($dx + $sx / $count) / 2.0 / $dbu}]
        set my [expr {($dy + $sy / $count) / 2.0 / $dbu}]
        lappend found [list [$net getName] $pins $mx $my $slowest]
    }
    return $found
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set long_nets [long_slow_nets $block $routed_long_wire $routed_slew_aim]
set wire_buffers [llength $long_nets]
if {$wire_buffers > 0} {
    global_route -start_incremental
    foreach item $long_nets {
        lassign $item name pins mx my slowest
        puts [format "long wire %s: %d loads at %.3f ns, buffer at %.1f %.1f" $name [llength $pins] $slowest $mx $my]
        insert_buffer -buffer_cell $routed_wire_buffer -load_pins $pins -location [list $mx $my] \
            -buffer_name wire_buffer -net_name wire_net
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_wire_drc.rpt -verbose 1
}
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
puts $summary "wire_buffers    $wire_buffers"
puts $summary "drc             $violations"
close $summary

save_stage 6_1_eco
