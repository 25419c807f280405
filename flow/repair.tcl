source flow/common.tcl
load_stage 3_2_scan_stitch

# RESET DATA LOADS
# The synchronised core reset is also data: it gates ig_ready and accept in every aligner and
# the enables of the configuration decoder's clock gates. Sharing one net with the reset pins,
# those loads ended behind up to 22 repair buffers that wind across the core, and ig_ready
# came 6 ns after the synchroniser. Each side of the synchroniser's bypass mux therefore gets
# a copy of the mux for its data loads, with an inverter for the loads that take the reset
# inverted, so that repair buffers them on short nets of their own
set block [ord::get_db_block]
set db [ord::get_db]

proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}

proc is_repeater {inst} { regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName] }

set sync [$block findInst [get_full_name [get_cells u_core_reset_sync/sync_q*]]]
set net [[$sync findITerm Q] getNet]
while {1} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { set next [$iterm getInst] }
    }
    if {$next eq "" || ![is_repeater $next]} break
    set net [output_net $next]
}
set bypass $next
set reset_root [output_net $bypass]

# Data loads below the root, each with whether an odd number of inverters lies on its way
set reset_repeaters {}
proc reset_data_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend ::reset_repeaters $inst
            set flip [regexp {__(clk)?inv_} [[$inst getMaster] getName]]
            lappend loads {*}[reset_data_loads [output_net $inst] [expr {$inverted ^ $flip}]]
        } elseif {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

set data_loads [reset_data_loads $reset_root 0]
lassign [$bypass getLocation] bypass_x bypass_y
set inverter_master [$db findMaster sky130_fd_sc_hd__inv_4]
foreach side {west east} {
    set copy [odb::dbInst_create $block [$bypass getMaster] "[$bypass getName]_${side}_data"]
    foreach iterm [$bypass getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
    }
    set direct [odb::dbNet_create $block "reset_${side}_data"]
    [$copy findITerm [[[$reset_root getFirstOutput] getMTerm] getName]] connect $direct
    $copy setLocation $bypass_x $bypass_y
    $copy setPlacementStatus PLACED
    set inverter [odb::dbInst_create $block $inverter_master "reset_${side}_data_inverter"]
    [$inverter findITerm A] connect $direct
    set inverted [odb::dbNet_create $block "reset_${side}_data_inverted"]
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation $bypass_x $bypass_y
    $inverter setPlacementStatus PLACED
    set moved 0
    foreach load $data_loads {
        lassign $load iterm flip
        lassign [$iterm getAvgXY] found x y
        if {($x < $bypass_x) != ($side eq "west")} continue
        $iterm disconnect
        $iterm connect [expr {$flip ? $inverted : $direct}]
        incr moved
    }
    puts "reset data loads on the $side side: $moved"
}

# Repeaters of the reset tree that now drive nothing, from the leaves up
set removed 0
foreach inst [lreverse $reset_repeaters] {
    set net [output_net $inst]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "reset repeaters left without loads: $removed"

# ELECTRICAL
# scan_en now reaches every flop, so the fanout bound also gives it a buffer tree
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup -setup_margin $repair_setup_margin

save_stage 3_3_repair
