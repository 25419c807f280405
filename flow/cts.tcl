source flow/common.tcl
load_stage 3_4_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# CLOCK GATES
# Every gate gets the largest size, since each of its copies below drives its registers
# without a buffer
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster $clock_gate_cell]
    incr gates
}

# CLOCK GATE COPIES
# Synthesis gives each enable one gate, and its registers can lie a millimetre apart (a
# configuration term's 16 registers sit beside the mixers that read them). The tree behind such
# a gate took 1.2 ns and set the insertion delay of the whole clock. Each gate is therefore
# copied until every copy clocks a small, compact group, which it drives at the slew aim of the
# tree, and each copy is placed at the centre of its group
set gate_group_size 6      ;# registers behind one copy
set gate_group_span 60.0   ;# longest side of the group, um

proc split_group {pins} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $::gate_group_size && max($width, $height) <= $::gate_group_span * $::dbu} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

set copies 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm $x $y]
    }
    set number 0
    foreach group [split_group $pins] {
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
        if {$number == 0} {
            $gate setLocation $x $y
            incr number
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$number"]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated_net getName]_copy$number"]
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr number
        incr copies
    }
}
global_connect
detailed_placement

# TREES
# Trees are built on the clock ports' nets alone. The gate copies are then sinks of the tree,
# which balances them against the registers, and each drives its own group without more cells
set clock_nets [lmap port {clk_core clk_ref} {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis -clk_nets $clock_nets -root_buf $clock_root_cell \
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
puts $summary "gate_copies     $copies"
close $summary

save_stage 4_1_cts
