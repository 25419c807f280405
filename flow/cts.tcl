source flow/common.tcl
load_stage 3_4_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# CLOCK GATES
# A gate clocks 16 to 40 registers spread over a few hundred microns, so each gets the
# largest size to drive the tree behind it
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster $clock_gate_cell]
    incr gates
}

# TREES
clock_tree_synthesis -root_buf $clock_root_cell \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_leaf_size

# The tree builder leaves a clock of a few registers without a tree; clk_ref has four
set ref_net [[$block findBTerm clk_ref] getNet]
set ref_loads 0
foreach iterm [$ref_net getITerms] { if {[[[$iterm getInst] getMaster] isSequential]} { incr ref_loads } }
if {$ref_loads} {
    insert_buffer -net [$ref_net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name clk_ref_root -net_name clk_ref_root
}

# CLOCK PIN SLEWS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_pins {}
foreach clock {clk_core clk_ref} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > $clock_max_slew * 1.2} { lappend slow_pins [list [get_full_name $pin] $slew] }
    }
}
set report [open $build/reports/cts_slow_pins.txt w]
foreach entry [lsort -real -decreasing -index 1 $slow_pins] { puts $report $entry }
close $report

set summary [open $build/reports/cts_gates.txt w]
puts $summary "clock_gates     $gates"
close $summary

save_stage 4_1_cts
