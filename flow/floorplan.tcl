source flow/common.tcl

# NETLIST
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Every flop is counted at the size of its scan twin, which replaces it after the floorplan
set db [ord::get_db]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} [$master getName] -> kind size] && [dict exists $scan_twins $kind]} {
        set master [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$size]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set sram_width [expr {double([$master getWidth]) / $dbu}]
        set sram_height [expr {double([$master getHeight]) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 8} { error "expected 8 instances of $sram_master, found [llength $srams]" }
set sram_area [expr {8 * $sram_width * $sram_height}]

# OUTLINE
# The core was sized at RTL freeze so that cells, taps and SRAMs fill it to the target
# utilization (taps sit only in the rows); the size that this netlist would give is reported beside it
set core_area [expr {($cell_area + $sram_area * (1.0 - $tap_density)) / ($core_utilization - $tap_density)}]
set derived_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set derived_height [expr {$row_height * round($derived_width / $core_aspect / $row_height)}]
set margin_x [expr {$site_width * ceil($die_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($die_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# SRAM PLACEMENT
# Two rows of four: banks 0 to 3 along the south edge in R0 with their read ports facing north,
# banks 4 to 7 along the north edge in MX with their read ports facing south
set spare_width [expr {$core_width - 4 * $sram_width}]
set gap_unit [expr {$spare_width / (3 * $column_gap_weight + 2 * $end_gap_weight)}]
set column_gap [expr {$gap_unit * $column_gap_weight}]
set end_gap [expr {$gap_unit * $end_gap_weight}]
set south_y [expr {$margin_y + $row_height * ceil($edge_channel / $row_height)}]
set north_y [expr {$margin_y + $core_height - $row_height * ceil($edge_channel / $row_height) - $sram_height}]
set north_y [expr {round($north_y * 200) / 200.0}]

set bank_box [dict create]
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} { error "no bank number in $name" }
    set column [expr {$bank % 4}]
    set x [expr {$margin_x + $end_gap + $column * ($sram_width + $column_gap)}]
    set x [expr {$margin_x + $site_width * round(($x - $margin_x) / $site_width)}]
    if {$bank < 4} {
        place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
        dict set bank_box $bank [list $x $south_y [expr {$x + $sram_width}] [expr {$south_y + $sram_height}] R0]
    } else {
        place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
        dict set bank_box $bank [list $x $north_y [expr {$x + $sram_width}] [expr {$north_y + $sram_height}] MX]
    }
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The column gaps carry the bank buses, so the placer keeps logic out of them
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    lassign [dict get $bank_box $west] - y1 x1 y2
    lassign [dict get $bank_box $east] x2
    create_blockage -soft -region [list [expr {$x1 + $macro_halo}] $y1 [expr {$x2 - $macro_halo}] $y2]
}

# PINS
# Ingress on the west and egress on the east edge, inside the centre band and grouped by
# port from south to north; clocks, resets and test pins at the centre gap of the south edge
set band_low [expr {$south_y + $sram_height + $pin_band_margin}]
set band_high [expr {$north_y - $pin_band_margin}]

proc port_of {name} {
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    if {[string match *_data $base]} { return [expr {$bit / 32}] }
    return $bit
}

proc place_edge {prefix side layer low high} {
    set names {}
    foreach field {valid first last ready data} {
        foreach port [get_ports -quiet ${prefix}_${field}*] {
            set name [get_full_name $port]
            lappend names [list [port_of $name] $name]
        }
    }
    set names [lsort -integer -index 0 $names]
    set pitch [expr {0.68 * floor(($high - $low) / [llength $names] / 0.68)}]
    set x [expr {$side eq "west" ? 0.0 : $::die_width}]
    set y [expr {$low + $pitch / 2}]
    foreach entry $names {
        place_pin -pin_name [lindex $entry 1] -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

place_edge ig west $pin_layer_west_east $band_low $band_high
place_edge eg east $pin_layer_west_east $band_low $band_high

set south_names {}
foreach pattern {scan_in* scan_en test_mode rst_ref_n clk_ref clk_core ref_epoch rst_core_n scan_out*} {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] { lappend south_names $name }
}
lassign [dict get $bank_box 1] - - gap_west
lassign [dict get $bank_box 2] gap_east
set x [expr {($gap_west + $gap_east) / 2 - $pin_south_pitch * ([llength $south_names] - 1) / 2}]
foreach name $south_names {
    place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0.0] -force_to_die_boundary
    set x [expr {$x + $pin_south_pitch}]
}

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell area        %.0f um2" $cell_area]
puts $report [format "sram area        %.0f um2" $sram_area]
puts $report [format "core             %.2f x %.2f um" $core_width $core_height]
puts $report [format "core from cells  %.2f x %.2f um" $derived_width $derived_height]
puts $report [format "die              %.2f x %.2f um" $die_width $die_height]
puts $report [format "column gap       %.2f um" $column_gap]
puts $report [format "end gap          %.2f um" $end_gap]
puts $report [format "centre band      %.2f um" [expr {$north_y - $south_y - $sram_height}]]
close $report

save_stage 2_1_floorplan
