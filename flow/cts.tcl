source flow/common.tcl
load_stage 3_4_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# CLOCK GATES
# Every gate and copy is an sdlclkp_4 and keeps that size through the tree. Where the tree
# builder was left to size the copies, it gave a few of them size 2 and balanced their shorter
# delay with a padded branch at the root of the tap, which put two more inverters on every
# path below that tap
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

# CLOCK TRUNK
# The upper tree is an H drawn from the clock pin on the south edge to the centre of the core,
# then out to sixteen taps in two rows across the centre band. Every branch has its own
# inverter at its start and no net is longer than about half a millimetre, so that no cell
# drives a long branched net. The sinks go to the tap of their column and half of the core,
# and the tree builder then builds one tree below each tap
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set column_width [expr {($core_x1 - $core_x0) / $trunk_columns}]
set trunk_master [$db findMaster $trunk_cell]
set trunk_nets {}
set trunk_insts {}

proc trunk_driver {name x y input {master ""}} {
    global block dbu trunk_master trunk_nets trunk_insts
    if {$master eq ""} { set master $trunk_master }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm [expr {[$inst findITerm Y] eq "NULL" ? "X" : "Y"}]] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_insts $inst
    lappend trunk_nets $net
    return $net
}

# Straight run from one point to another in segments of at most the trunk reach
proc trunk_run {name from to input {first ""}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set segments [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_reach)))}]
    set net $input
    for {set i 0} {$i < $segments} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($segments)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($segments)}]
        set net [trunk_driver ${name}_$i $x $y $net [expr {$i == 0 ? $first : ""}]]
    }
    return $net
}

# Root run from the pin with a buffer at its start, then the branches: each step splits every
# end in two along one axis. The root buffer and the six inverters down to a tap keep the
# clock's sense
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set sinks {}
foreach iterm [$port_net getITerms] { lappend sinks $iterm }
set root_net [trunk_run clock_trunk [list $pin_x [expr {$core_y0 + 10}]] [list $centre_x $centre_y] $port_net \
    [$db findMaster $clock_root_cell]]
set ends [list [list trunk [list $centre_x $centre_y] $root_net]]
set steps [list [list x [expr {2 * $column_width}]] [list x $column_width] [list y $trunk_row_offset] \
    [list x [expr {$column_width / 2}]]]
foreach step $steps {
    lassign $step axis offset
    set next {}
    foreach end $ends {
        lassign $end name point net
        lassign $point x y
        foreach side {0 1} sign {-1 1} {
            set to [expr {$axis eq "x" ? [list [expr {$x + $sign * $offset}] $y] : [list $x [expr {$y + $sign * $offset}]]}]
            lappend next [list ${name}$side $to [trunk_run ${name}$side $point $to $net]]
        }
    }
    set ends $next
}

# Taps, and the sinks moved onto them: each sink goes to the tap of its column and half
set tap_nets {}
foreach end $ends {
    lassign $end name point net
    lassign $point x y
    dict set taps [expr {int(($x - $core_x0) / $column_width)}],[expr {$y > $centre_y}] $net
    lappend tap_nets [$net getName]
}
set moved 0
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set column [expr {min($trunk_columns - 1, max(0, int(($x / double($dbu) - $core_x0) / $column_width)))}]
    $iterm disconnect
    $iterm connect [dict get $taps $column,[expr {$y / double($dbu) > $centre_y}]]
    incr moved
}
puts "clock trunk: [llength $trunk_insts] cells, [llength $tap_nets] taps, $moved sinks moved"
detailed_placement
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

# Wide, widely spaced wires on the trunk's own layers
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $clock_layers [get_nets [$net getName]]
}
set_dont_touch [get_cells [lmap inst $trunk_insts {$inst getName}]]

# TREES
# One tree below each tap. The gate copies are sinks of these trees, and each drives its own
# group without more cells. The tree builder sizes gates too, so the other sizes are barred
set_dont_use {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}
set clock_nets [concat $tap_nets [list [[[$block findBTerm clk_ref] getNet] getName]]]

# The builder is kept from the data paths. Where it saw setup to gain, it kept 525 ps of the
# skew limit back for skew on purpose and then built for 2.6 times the slew and load limits,
# with 0.7 ns slews on nets of 16 leaves. The trees are balanced by the steps below and at
# global route instead
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_tree_cells -sink_clustering_buffer $clock_leaf_cell \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_leaf_size -no_timing

# The tree builder leaves a clock of a few registers without a tree; clk_ref has four
set ref_net [[$block findBTerm clk_ref] getNet]
set ref_loads 0
foreach iterm [$ref_net getITerms] { if {[[[$iterm getInst] getMaster] isSequential]} { incr ref_loads } }
if {$ref_loads} {
    insert_buffer -net [$ref_net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name clk_ref_root -net_name clk_ref_root
}

# SPLITS NEAR THE LATEST SINKS
# Below some taps the builder leaves one clkinv_16, or the tap inverter itself, driving four to
# six clkinv_16 across the tap's region at 0.3 to 0.4 ns of slew. Such a cell gets a copy beside
# it for half of its loads where its sinks end within the split window of the tap's latest,
# since routing can reorder branches that close. A copy also loads the net above, so it is kept
# only where its sinks come earlier by the split gain and no tap's latest sink comes later
set_propagated_clock [all_clocks]

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    error "net [$net getName] has no driver"
}

proc output_net {inst} { return [[$inst findITerm Y] getNet] }

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Latest register clock pin below a net, through the tree and the gate copies
proc sinks_latest {net} {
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

# Every inverter of the tree below a net
proc tree_cells_below {net} {
    set cells {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {![string match *clkinv_* [[$inst getMaster] getName]]} continue
        lappend cells $inst {*}[tree_cells_below [output_net $inst]]
    }
    return $cells
}

# Latest sink below every tap inverter on the same trunk net, copies included
proc trunk_net_latest {tap_driver} {
    set latest 0
    foreach iterm [[[$tap_driver findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set latest [expr {max($latest, [sinks_latest [output_net [$iterm getInst]]])}] }
    }
    return $latest
}

# The loads on the upper half along the longer side of their box move to the copy
proc split_cell {inst} {
    global block
    set net [output_net $inst]
    set loads {}
    foreach iterm [input_loads $net] {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "[$inst getName]_copy_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach load [lrange $sorted [expr {[llength $sorted] / 2}] end] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    return $copy
}

proc join_copy {inst copy} {
    set copy_net [output_net $copy]
    foreach iterm [input_loads $copy_net] {
        $iterm disconnect
        $iterm connect [output_net $inst]
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
}

set splits 0
set tap_copies {}
foreach name $tap_nets {
    set tap_net [$block findNet $name]
    set tap_driver [driver_of $tap_net]
    set tried {}
    while {1} {
        estimate_parasitics -placement
        set tap_before [sinks_latest $tap_net]
        set candidate ""
        set candidate_slew $clock_max_slew
        foreach inst [concat [list $tap_driver] [tree_cells_below $tap_net]] {
            if {$inst in $tried || [llength [input_loads [output_net $inst]]] < 2} continue
            set slew [get_property [get_pins [$inst getName]/Y] slew_max_rise]
            if {$slew <= $candidate_slew || [sinks_latest [output_net $inst]] < $tap_before - $clock_split_window} continue
            set candidate $inst
            set candidate_slew $slew
        }
        if {$candidate eq ""} break
        lappend tried $candidate
        set below_before [sinks_latest [output_net $candidate]]
        set trunk_before [trunk_net_latest $tap_driver]
        set copy [split_cell $candidate]
        estimate_parasitics -placement
        set below_after [expr {max([sinks_latest [output_net $candidate]], [sinks_latest [output_net $copy]])}]
        set tap_after [expr {$candidate eq $tap_driver ? $below_after : [sinks_latest $tap_net]}]
        if {$below_after > $below_before - $clock_split_gain || $tap_after > $tap_before
            || [trunk_net_latest $tap_driver] > $trunk_before} {
            join_copy $candidate $copy
            continue
        }
        puts [format "split %s below %s: its sinks %.3f to %.3f ns, the tap's %.3f to %.3f ns" \
            [$candidate getName] $name $below_before $below_after $tap_before $tap_after]
        incr splits
        if {$candidate eq $tap_driver} { lappend tap_copies $copy }
    }
}

# A copy of a tap inverter is a tap of its own, held and wired as the trunk
detailed_placement
foreach copy $tap_copies {
    $copy setPlacementStatus FIRM
    set net [[output_net $copy] getName]
    lappend tap_nets $net
    assign_ndr -ndr clock_trunk -net $net
    set_net_routing -layers $clock_layers [get_nets $net]
    set_dont_touch [get_cells [$copy getName]]
}

# SIZES BY LOAD
# The tree builder drives every net below the taps with its largest inverter, whose input
# doubles the load of the level above. From the registers up, each tree cell takes the
# smallest size that keeps the slew at its loads within the sizing aim and its tap's registers
# within the window of arrivals that the builder gave them, so that early branches slow down
# towards the tap's latest and a level sized down also lightens the one above it
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_of {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc load_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [pin_of $iterm] slew_max_rise]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

proc earliest {pins} {
    set first 1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < $first} { set first $arrival }
    }
    return $first
}

proc latest {pins} {
    set worst 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $worst} { set worst $arrival }
    }
    return $worst
}

# Height above the registers, and the register clock pins below each tree cell; a gate copy
# stands for the registers behind it
proc tree_sinks {inst} {
    global heights sinks tree_cells
    if {[dict exists $sinks $inst]} { return [dict get $sinks $inst] }
    set height 0
    set below {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $tree_cells $load]} {
            lappend below {*}[tree_sinks $load]
            set height [expr {max($height, [dict get $heights $load] + 1)}]
        } elseif {[$load findITerm GCLK] ne "NULL"} {
            foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
                if {[$gated isInputSignal]} { lappend below [pin_of $gated] }
            }
        } else {
            lappend below [pin_of $iterm]
        }
    }
    dict set heights $inst $height
    dict set sinks $inst $below
    return $below
}

set tree_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match *clkinv_* [[$inst getMaster] getName]]} {
        dict set tree_cells $inst 1
    }
}
set heights [dict create]
set sinks [dict create]
set levels [dict create]
set all_sinks {}
foreach inst [dict keys $tree_cells] {
    lappend all_sinks {*}[tree_sinks $inst]
    dict lappend levels [dict get $heights $inst] $inst
}
set target [latest $all_sinks]

# The window's lower edge holds too, since a lighter cell also speeds up the other branches of
# its driver
set tap_of [dict create]
set tap_sinks [dict create]
foreach net $tap_nets {
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $tree_cells $inst]} { dict lappend tap_sinks $net {*}[dict get $sinks $inst] }
    }
}
proc mark_tap {inst net} {
    global tap_of tree_cells
    dict set tap_of $inst $net
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $tree_cells $load]} { mark_tap $load $net }
    }
}
set tap_earliest [dict create]
set tap_latest [dict create]
dict for {net pins} $tap_sinks {
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $tree_cells $inst]} { mark_tap $inst $net }
    }
    dict set tap_earliest $net [earliest $pins]
    dict set tap_latest $net [latest $pins]
}

set sized 0
foreach height [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $height] {
        set net [[$inst findITerm Y] getNet]
        set below [dict get $sinks $inst]
        set tap [dict get $tap_of $inst]
        foreach size $clock_cell_sizes {
            $inst swapMaster [$db findMaster $size]
            if {[load_slew $net] <= $clock_size_slew && [latest $below] <= [dict get $tap_latest $tap]
                && [earliest [dict get $tap_sinks $tap]] >= [dict get $tap_earliest $tap]} break
        }
        if {$size ne [lindex $clock_cell_sizes end]} { incr sized }
    }
}
puts [format "tree sizing: %d of %d cells sized down, latest register %.3f ns" $sized [dict size $tree_cells] $target]

detailed_placement

# CLOCK PIN SLEWS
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
puts $summary "latest_splits   $splits"
puts $summary "tree_cells      [dict size $tree_cells]"
puts $summary "sized_down      $sized"
puts $summary "trunk_cells     [llength $trunk_insts]"
close $summary

save_stage 4_1_cts
