source flow/common.tcl
load_stage 3_2_scan_stitch

# RESET NET
# The synchronised core reset drives 2,556 reset pins and is data too: it gates ig_ready and
# accept in every aligner and the enables of the configuration decoder's clock gates. On one
# net, synthesis buffered it 11 deep and repair took that to 29 buffers that wind across the
# core, so ig_ready came 6 ns after the synchroniser and in shift mode the reset reached a pin
# after 9.98 ns of its 10 ns. The synthesis buffers are therefore taken out. The reset pins get
# a net of their own, and so do each side's data loads, from a copy of the synchroniser's
# bypass mux, so that repair buffers every one of them afresh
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
lassign [$bypass getLocation] bypass_x bypass_y

# Loads below the root, each with whether an odd number of inverters lies on its way
set reset_repeaters {}
proc reset_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend ::reset_repeaters $inst
            set flip [regexp {__(clk)?inv_} [[$inst getMaster] getName]]
            lappend loads {*}[reset_loads [output_net $inst] [expr {$inverted ^ $flip}]]
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}
set reset_loads [reset_loads $reset_root 0]
foreach inst $reset_repeaters {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# A new cell and its output net take different names, since a netlist or a SPEF can't give one
# name to both
proc new_driver {master inst_name net_name input x y} {
    set inst [odb::dbInst_create $::block $master $inst_name]
    foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
    }
    set net [odb::dbNet_create $::block $net_name]
    [$inst getFirstOutput] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# Drivers for one group of loads: the root or a copy of the mux, and an inverter behind it
set inverter_master [$db findMaster sky130_fd_sc_hd__inv_4]
set groups [dict create pins $reset_root]
foreach side {west east} {
    dict set groups $side [new_driver [$bypass getMaster] reset_${side}_mux reset_${side}_data $bypass $bypass_x $bypass_y]
}
set counts [dict create]
foreach load $reset_loads {
    lassign $load iterm inverted
    lassign [$iterm getAvgXY] found x y
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set group pins
    } else {
        set group [expr {$x < $bypass_x ? "west" : "east"}]
    }
    set net [dict get $groups $group]
    if {$inverted} {
        if {![dict exists $groups $group,inverted]} {
            set inverter [odb::dbInst_create $block $inverter_master reset_${group}_inverter]
            [$inverter findITerm A] connect $net
            dict set groups $group,inverted [odb::dbNet_create $block reset_${group}_inverted]
            [$inverter findITerm Y] connect [dict get $groups $group,inverted]
            $inverter setLocation $bypass_x $bypass_y
            $inverter setPlacementStatus PLACED
        }
        set net [dict get $groups $group,inverted]
    }
    $iterm disconnect
    $iterm connect $net
    dict incr counts $group
}
puts "reset loads: $counts, [llength $reset_repeaters] synthesis repeaters taken out"
global_connect

# ELECTRICAL
# scan_en now reaches every flop, so the fanout bound also gives it a buffer tree
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup -setup_margin $repair_setup_margin

save_stage 3_3_repair
