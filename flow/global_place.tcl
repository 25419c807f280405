source flow/common.tcl
load_stage 2_4_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc row_up {y} { expr {$::core_y0 + $::row_height * ceil(($y - $::core_y0) / $::row_height - 1e-6)} }
proc row_down {y} { expr {$::core_y0 + $::row_height * floor(($y - $::core_y0) / $::row_height + 1e-6)} }

# Returns the flops behind a list of nets: their loads on D, or their drivers on Q
proc flops_on {nets side} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential]} continue
            set pin [[$iterm getMTerm] getName]
            if {($side eq "D" && $pin eq "D") || ($side eq "Q" && $pin eq "Q")} { lappend found $inst }
        }
    }
    lsort -unique $found
}

proc fence {name type box insts} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType $type
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}

# BANK REGISTER FENCES
# SRAM read data comes after the falling edge and may drive no more than 27.6 fF, so each
# capture register is fenced in right in front of its bank's dout1 pins, and the write registers
# in the channel at the write edge. Other cells may share both fences: repair buffers join no
# group, and an exclusive fence would push them out on legalisation
set report [open $build/reports/fences.txt w]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    regexp {g_bank\\?\[(\d)\\?\]} [$sram getName] -> bank
    set box [$sram getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y_low [expr {double([$box yMin]) / $dbu}]
    set y_high [expr {double([$box yMax]) / $dbu}]

    set read_nets {}
    set write_nets {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match dout1* $pin]} { lappend read_nets $net }
        if {[regexp {^(din0|addr0|wmask0|csb0|web0)} $pin]} { lappend write_nets $net }
    }
    set capture [flops_on $read_nets D]
    set write [flops_on $write_nets Q]
    if {[llength $capture] != 32} { error "bank $bank: [llength $capture] capture registers at dout1, expected 32" }

    set x1 [expr {$x0 + [lindex $capture_span 0]}]
    set x2 [expr {$x0 + [lindex $capture_span 1]}]
    set wx1 [expr {$x0 + [lindex $write_span 0]}]
    set wx2 [expr {$x0 + [lindex $write_span 1]}]
    if {[$sram getOrient] eq "R0"} {
        set y1 [row_up [expr {$y_high + $macro_halo}]]
        set capture_box [list $x1 $y1 $x2 [expr {$y1 + $capture_rows * $row_height}]]
        set write_box [list $wx1 $core_y0 $wx2 [row_down [expr {$y_low - $macro_halo}]]]
    } else {
        set y2 [row_down [expr {$y_low - $macro_halo}]]
        set capture_box [list $x1 [expr {$y2 - $capture_rows * $row_height}] $x2 $y2]
        set write_box [list $wx1 [row_up [expr {$y_high + $macro_halo}]] $wx2 $core_y1]
    }
    fence capture_$bank INCLUSIVE $capture_box $capture
    if {[llength $write]} { fence write_$bank INCLUSIVE $write_box $write }
    puts $report "bank $bank capture [llength $capture] in {$capture_box} write [llength $write] in {$write_box}"
}
close $report

# PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# The read scheduler talks to every output, the flow table and all eight banks, and the flow
# table to every aligner and bank. At the placer's density the middle of the band then needs
# more horizontal tracks than it holds, so their cells keep free sites beside them
foreach {unit sites} $unit_padding {
    set cells [get_cells -hierarchical $unit/*]
    if {![llength $cells]} { error "no cells of $unit" }
    set_placement_padding -instances $cells -left $sites -right $sites
    puts "padded [llength $cells] cells of $unit by $sites sites"
}
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global_place
