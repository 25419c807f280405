source flow/common.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flops {clock edge} {
    set found {}
    foreach cell [all_registers -${edge}_clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} { lappend found $inst }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A flop whose D comes from a port, a constant or nothing is a synchroniser's first stage;
# a chain must not end there, or the stage would drive a port besides the next stage
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match *conb* [$master getName]]} { return 1 }
        return 0
    }
    return 1
}

# Orders flops up the west half of their strip and down the east half, in bins of height
proc snake {flops} {
    set placed [lmap inst $flops { concat [centre $inst] [list $inst] }]
    set placed [lsort -real -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set binned [lmap entry $part {
            lassign $entry x y inst
            set bin [expr {int($y / $::scan_bin_height)}]
            if {$direction eq "down"} { set bin [expr {-$bin}] }
            set key [expr {$bin % 2 ? -$x : $x}]
            list $bin $key $inst
        }]
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $binned]] { lappend order [lindex $entry 2] }
    }
    return $order
}

proc stitch {chain index} {
    # falling-edge flops lead, so that no chain needs a lockup latch
    set falling [lmap inst $chain { if {[[$inst findITerm CLK] getNet] ne "NULL" && [$inst getName] in $::falling_names} { set inst } else continue }]
    set chain [concat $falling [lmap inst $chain { if {$inst in $falling} continue; set inst }]]

    set last [lindex $chain end]
    if {[first_stage $last]} {
        for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
            if {![first_stage [lindex $chain $k]]} break
        }
        if {$k < 0} { error "chain $index holds only synchroniser first stages" }
        set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }

    set scan_in [$::block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    set scan_out [$::block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set readers 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr readers } }
        if {!$readers} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    # The chain's end reaches its port through an AND with scan_en, so that scan_out stays low in
    # functional mode, as the RTL ties it, and is never unknown after reset. The gate starts at the
    # last flop and detailed placement moves it to a free site.
    set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_out_gate_cell] "scan_out_gate_$index"]
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$::block findBTerm scan_en] getNet]
    set gated_name "scan_out\[$index\]"
    if {[$::block findNet $gated_name] ne "NULL"} { set gated_name "scan_out_gated_$index" }
    set gated [odb::dbNet_create $::block $gated_name]
    [$gate findITerm X] connect $gated
    $scan_out connect $gated
    return $chain
}

# CHAINS
set scan_out_gate_cell sky130_fd_sc_hd__and2_1

# clk_core flops are cut into equal strips from west to east, one chain each; clk_ref has one
set falling_names {}
foreach clock [list $scan_core_clock $scan_ref_clock] {
    foreach inst [scan_flops $clock fall] { lappend falling_names [$inst getName] }
}
set core_flops [lsort -unique [concat [scan_flops $scan_core_clock rise] [scan_flops $scan_core_clock fall]]]
set ref_flops [lsort -unique [concat [scan_flops $scan_ref_clock rise] [scan_flops $scan_ref_clock fall]]]

set all_scan 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr all_scan } }
if {$all_scan != [llength $core_flops] + [llength $ref_flops]} {
    error "$all_scan scan flops, but [llength $core_flops] on $scan_core_clock and [llength $ref_flops] on $scan_ref_clock"
}

set by_x [lmap entry [lsort -real -index 0 [lmap inst $core_flops { concat [centre $inst] [list $inst] }]] { lindex $entry 2 }]
set report [open $build/reports/scan_chains.txt w]
set total [llength $by_x]
for {set index 0} {$index < $scan_core_chains} {incr index} {
    set first [expr {$index * $total / $scan_core_chains}]
    set last [expr {($index + 1) * $total / $scan_core_chains - 1}]
    set chain [stitch [snake [lrange $by_x $first $last]] $index]
    puts $report "chain $index $scan_core_clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
set chain [stitch [snake $ref_flops] $scan_ref_chain]
puts $report "chain $scan_ref_chain $scan_ref_clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
close $report

global_connect
save_stage 3_2_scan_stitch
