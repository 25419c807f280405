source flow/settings.tcl
source $::env(PNR_HOOKS)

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

# CLOCK TREE
# The heavier wires make every stage of the tree slower, and the latest sink moves past the
# specification's 3.5 ns. The tree builder's nets are long for their drivers, so a tree net
# whose subtree holds late sinks gets a second driver of the same cell at the same place, each
# driving half of the loads, split along the longer side. The early sinks that this brings
# forward are then delayed by a buffer ahead of their last driver, which keeps the skew. The
# trunk above the taps has one load pair a net and is left as built.
# Each copy adds an input to the net above, and below a tap that net is driven by a trunk
# inverter that is never split. Splitting every late net at once put up to 16 clkinv_16 inputs
# on one tap net and made the latest sink later, so each split is tried alone, from the root
# down, and kept only where the latest sink below the net above comes earlier by the split
# gain on the placement's estimate
set split_slew      0.18   ;# driver output slew at ss above which a net is split, ns
set split_late      3.40   ;# latest sink below the net in the flow's timing, ns
set split_gain      0.01   ;# ns, judged below the net above the split
set split_min_depth 3      ;# the root and its first stage stay as they are
set split_rounds    2
set pad_spread      0.42   ;# sinks drivers earlier than the latest sink by more than this get a buffer
set pad_rounds      2
set pad_cell        sky130_fd_sc_hd__clkbuf_4

# Latest sink arrival below each cell of the clk_core tree, and its depth from the port
proc tree_arrivals {} {
    global block
    set latest [dict create]
    set depth [dict create]
    set driver_of_sink [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e3} continue
        set sink [$block findITerm [get_full_name $pin]]
        if {$sink eq "NULL"} { error "no pin [get_full_name $pin] in the database" }
        set net [$sink getNet]
        set chain {}
        while {$net ne "NULL" && [llength $chain] < 40} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} break
            set inst [$driver getInst]
            lappend chain [$inst getName]
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
            }
        }
        dict lappend driver_of_sink [lindex $chain 0] $arrival
        set levels [llength $chain]
        foreach name $chain {
            if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} { dict set latest $name $arrival }
            dict set depth $name $levels
            incr levels -1
        }
    }
    return [list $latest $depth $driver_of_sink]
}

# Latest sink arrival below a net of the tree
proc latest_below {net} {
    set latest 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clkinv|clkbuf|inv|buf|sdlclkp)_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e3 && $arrival > $latest} { set latest $arrival }
        }
    }
    return $latest
}

# Moves the loads of a net that lie on the far half of the longer side to a copy of its driver
proc split_net {inst round} {
    global block
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} { set input $iterm }
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} { return "" }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]

    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$round"]
    [$copy findITerm A] connect [$input getNet]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$round"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach load [lrange $sorted $half end] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    error "[$inst getName] has no output"
}

# Gives the copy's loads back to the cell it was made from
proc join_split {inst copy} {
    set copy_net [output_net $copy]
    foreach iterm [$copy_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect [output_net $inst]
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
}

# Puts a buffer between a sink driver and the net that feeds it
proc pad_driver {inst round} {
    global block db pad_cell split_nets
    set pin [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    set pad [odb::dbInst_create $block [$db findMaster $pad_cell] "[$inst getName]_pad$round"]
    set pad_net [odb::dbNet_create $block "[$inst getName]_pad${round}_net"]
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    $iterm disconnect
    $iterm connect $pad_net
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend split_nets $net $pad_net
}

# Legalises the new cells and routes again every net that they touched
proc route_changes {} {
    global split_nets rules
    global_connect
    detailed_placement
    global_route -start_incremental
    foreach net [lsort -unique $split_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    extract_parasitics -for_timing -ext_model_file $rules
    set split_nets {}
}

remove_fillers
set split_nets {}
set splits 0

# Splits are made only where the frozen tree ends past the specification's limit on the updated
# kit. Routing the split nets again moves their sinks by tens of picoseconds that the estimate
# does not see: on layouts that ended near the limit, 6 to 8 splits from 3.40 ns brought the
# latest sink 1 ps earlier at best and 51 ps later at worst, and one split alone 50 ps later
set clock_limit 3.5
if {[tcl::mathfunc::max {*}[dict values [lindex [tree_arrivals] 0]]] <= $clock_limit} { set split_rounds 0 }

# The nets to split are chosen on the timing of the round's start, from the root down, and a
# second round takes the nets that are still late after the first
for {set round 0} {$round < $split_rounds} {incr round} {
    lassign [tree_arrivals] latest depth driver_of_sink
    set chosen {}
    dict for {name arrival} $latest {
        if {$arrival < $split_late || [dict get $depth $name] < $split_min_depth} continue
        set inst [$block findInst $name]
        if {[string match *dlclkp* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} continue
        if {[$inst isDoNotTouch]} continue
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getMTerm] } }
        if {[get_property [get_pins $name/[$output getName]] slew_max_rise] < $split_slew} continue
        lappend chosen [list $name [dict get $depth $name]]
    }
    if {[llength $chosen]} { estimate_parasitics -placement }
    foreach entry [lsort -integer -index 1 $chosen] {
        set inst [$block findInst [lindex $entry 0]]
        set above [[$inst findITerm A] getNet]
        set before [latest_below $above]
        set copy [split_net $inst $round]
        if {$copy eq ""} continue
        if {[latest_below $above] > $before - $split_gain} {
            join_split $inst $copy
            continue
        }
        lappend split_nets $above [output_net $inst] [output_net $copy]
        incr splits
    }
    route_changes
}
report_timing_state split

set pads 0
for {set round 0} {$round < $pad_rounds} {incr round} {
    lassign [tree_arrivals] latest depth driver_of_sink
    set sink_latest [tcl::mathfunc::max {*}[dict values $latest]]
    dict for {name arrivals} $driver_of_sink {
        if {[tcl::mathfunc::max {*}$arrivals] >= $sink_latest - $pad_spread} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {__(clkbuf|clkinv|buf|inv|sdlclkp)_} [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
        pad_driver $inst $round
        incr pads
    }
    route_changes
}
report_timing_state clock

# REPAIR
# Repair runs where the heavier wires or the tree's new skew took a slack below its margin or
# broke a limit, and reroutes what it changed. The updated kit leaves the flow table and
# scheduler paths only tens of picoseconds of setup, so the repair keeps a setup margin of
# its own for the difference between this extraction and sign-off's
set eco_hold_margin  0.05
set eco_setup_margin 0.15
repair_after_route $eco_hold_margin $rules $eco_setup_margin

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
puts $summary "tree_nets_split    $splits"
puts $summary "sink_drivers_pads  $pads"
puts $summary "drc                $violations"
close $summary

write_db $build/7_1_kit_update.odb
write_def $build/7_1_kit_update.def
