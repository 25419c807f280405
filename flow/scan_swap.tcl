source flow/common.tcl
load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# A scan twin has two more pins, so each flop is built anew under its own name and takes over
# every connection of the old one; SCD stays open until the chains are stitched
set swapped [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
    if {![dict exists $scan_twins $kind]} continue
    set twin_name sky130_fd_sc_hd__[dict get $scan_twins $kind]_$size
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "no scan twin $twin_name for [$inst getName]" }

    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    dict incr swapped $twin_name
}

set report [open $build/reports/scan_swap.txt w]
dict for {cell count} $swapped { puts $report [format "%-28s %6d" $cell $count] }
close $report

save_stage 2_2_scan_swap
