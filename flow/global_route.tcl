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

# TAP BALANCE
# The trees below the taps are built one at a time, and the sparse middle columns come out up
# to 0.5 ns earlier than the dense east. Their long nets are short in the placement's estimate,
# so the taps are judged on the routed wires. Each tap then takes whichever of eight delays brings
# its latest sink nearest to the latest tap's without passing it: its driver at full or half
# size, each with or without a buffer behind it, and with or without the first cells of its tree
# a size down, the finest of the steps. What each delay adds is measured on the placement's
# estimate, which places the new buffer's own nets well enough
proc tap_latest {net} {
    set latest 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clkinv|clkbuf|sdlclkp)_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
        }
    }
    return $latest
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "net [$net getName] has no driver"
}

proc tap_pad {name} {
    global block db clock_root_cell
    set net [$block findNet $name]
    set driver [net_driver $net]
    set pad [odb::dbInst_create $block [$db findMaster $clock_root_cell] ${name}_pad]
    set pad_net [odb::dbNet_create $block ${name}_pad_net]
    $pad_net setSigType CLOCK
    $driver disconnect
    $driver connect $pad_net
    [$pad findITerm A] connect $pad_net
    [$pad findITerm X] connect $net
    $pad setLocation {*}[[$driver getInst] getLocation]
    $pad setPlacementStatus PLACED
    return $pad
}

# The next smaller clock inverter, for the tree's first cells below a tap
proc size_below {master} {
    set sizes $::clock_cell_sizes
    set index [lsearch $sizes $master]
    return [lindex $sizes [expr {max(0, $index - 1)}]]
}

proc tap_unpad {pad name} {
    global block
    set pad_net [[$pad findITerm A] getNet]
    set driver [net_driver $pad_net]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $driver connect [$block findNet $name]
}

set block [ord::get_db_block]
set db [ord::get_db]
set tap_nets {}
foreach net [$block getNets] {
    if {![string match trunk* [$net getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength [lsearch -all -inline -glob $loads trunk*]] == 0} { lappend tap_nets [$net getName] }
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set routed [dict create]
foreach name $tap_nets { dict set routed $name [tap_latest [$block findNet $name]] }

set trunk_cells [get_cells -quiet {clock_trunk_* trunk*}]
unset_dont_touch $trunk_cells
global_route -start_incremental

# LATEST TAP
# The tree stage sizes cells down on the placement's estimate. On routed wires the cells that
# it sized down at the foot of one tap's padded branch held the latest sink of the clock, 0.05 ns
# after the next tap and 0.14 ns or more after the others, and the balance below then delays
# every other tap to that sink. Before the balance, each cell on the way to the latest tap's
# latest sink therefore goes back up a size, from the sink up, where that brings the tap's
# latest earlier on the routed wires, and the next latest tap is taken while any cell is kept
proc latest_sink {net} {
    set latest 0
    set sink ""
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clkinv|clkbuf|sdlclkp)_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne "" && $arrival > $latest} {
                set latest $arrival
                set sink $iterm
            }
        }
    }
    return $sink
}

# Tree inverters between a tap net and one of its sinks, from the sink up
proc path_cells {tap_net sink} {
    set cells {}
    set net [$sink getNet]
    while {$net ne $tap_net} {
        set driver [[net_driver $net] getInst]
        if {[string match *clkinv_* [[$driver getMaster] getName]]} { lappend cells $driver }
        set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        set net [$input getNet]
    }
    return $cells
}

proc size_above {master} {
    set sizes $::clock_cell_sizes
    return [lindex $sizes [expr {min([llength $sizes] - 1, [lsearch $sizes $master] + 1)}]]
}

set sized_up 0
set tried_taps {}
while {1} {
    set name [lindex [lsort -real -decreasing -stride 2 -index 1 $routed] 0]
    if {$name in $tried_taps} break
    lappend tried_taps $name
    set net [$block findNet $name]
    set kept 0
    foreach cell [path_cells $net [latest_sink $net]] {
        set master [[$cell getMaster] getName]
        if {[size_above $master] eq $master} continue
        $cell swapMaster [$db findMaster [size_above $master]]
        estimate_parasitics -global_routing
        set arrival [tap_latest $net]
        if {$arrival < [dict get $routed $name] - 0.005} {
            puts [format "tap %s: %s up to %s, latest %.3f to %.3f ns" $name [$cell getName] [size_above $master] \
                [dict get $routed $name] $arrival]
            dict set routed $name $arrival
            incr kept
            incr sized_up
        } else {
            $cell swapMaster [$db findMaster $master]
        }
    }
    if {!$kept} break
    set tried_taps [lrange $tried_taps 0 end-1]
}
set target [tcl::mathfunc::max {*}[dict values $routed]]
set pads {}
set halved 0
set roots_down 0
foreach name $tap_nets {
    set driver [[net_driver [$block findNet $name]] getInst]
    set roots [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set root_masters [lmap root $roots {[$root getMaster] getName}]
    estimate_parasitics -placement
    set start [tap_latest [$block findNet $name]]
    set best [list [dict get $routed $name] $trunk_cell 0 0]
    foreach size [list $trunk_cell $trunk_half_cell] {
        foreach padded {0 1} {
            foreach lighter {0 1} {
                if {$size eq $trunk_cell && !$padded && !$lighter} continue
                $driver swapMaster [$db findMaster $size]
                if {$padded} { set pad [tap_pad $name] }
                if {$lighter} { foreach root $roots master $root_masters { $root swapMaster [$db findMaster [size_below $master]] } }
                estimate_parasitics -placement
                set arrival [expr {[dict get $routed $name] + [tap_latest [$block findNet $name]] - $start}]
                if {$arrival <= $target - $tap_margin && $arrival > [lindex $best 0]} { set best [list $arrival $size $padded $lighter] }
                if {$padded} { tap_unpad $pad $name }
                foreach root $roots master $root_masters { $root swapMaster [$db findMaster $master] }
            }
        }
    }
    lassign $best arrival size padded lighter
    $driver swapMaster [$db findMaster $size]
    if {$padded} { lappend pads [tap_pad $name] }
    if {$lighter} { foreach root $roots master $root_masters { $root swapMaster [$db findMaster [size_below $master]] }; incr roots_down }
    if {$size ne $trunk_cell} { incr halved }
    puts [format "tap %s: %.3f to %.3f ns, %s%s%s" $name [dict get $routed $name] $arrival $size \
        [expr {$padded ? " and a buffer" : ""}] [expr {$lighter ? ", tree root a size down" : ""}]]
}
detailed_placement
global_route -end_incremental
set_dont_touch [get_cells -quiet {clock_trunk_* trunk*}]
set summary [open $build/reports/tap_balance.txt w]
puts $summary [format "tap_target_ns   %.3f" $target]
puts $summary "tap_pads        [llength $pads]"
puts $summary "taps_halved     $halved"
puts $summary "roots_down      $roots_down"
puts $summary "latest_sized_up $sized_up"
close $summary

# REPAIR ON ROUTED WIRES
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -few_cells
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
