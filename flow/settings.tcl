# FLOORPLAN
set sram_master       sky130_sram_2kbyte_1rw1r_32x512_8
set core_utilization  0.45
set core_aspect       1.6
set column_gap_weight 90.0   ;# gaps between SRAM columns against the end margins, as 90 to 85
set end_gap_weight    85.0
set edge_channel      50.0   ;# write-register channel between each SRAM row and the core edge
set die_margin        10.0
set core_width        3424.24  ;# fixed at RTL freeze: what the measured cells gave at 45% and 1.6:1
set core_height       2140.64
set macro_halo        10.0
set row_site          unithd
set row_height        2.72
set site_width        0.46

# PINS
set pin_layer_west_east met3
set pin_layer_south     met2
set pin_south_pitch     2.76
set pin_band_margin     40.0   ;# kept free at each end of the centre band for the edge pins

# ROUTING LAYERS
set signal_layers met1-met4
set clock_layers  met3-met4
set grid_layers   {met1 met4 met5}

# TAPCELLS
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_density  0.0168   ;# tap area over row area at that distance, for the outline

# POWER GRID
set supply_net   vccd1
set ground_net   vssd1
set rail_width   0.48
set met4_width   1.6
set met4_pitch   55.2
set met4_offset  13.8
set met5_width   3.2
set met5_pitch   40.8
set met5_offset  20.4

# GLOBAL PLACEMENT
set place_density  0.30
set capture_rows   3     ;# rows of the capture-register fence in front of each read port
set capture_span   {130.0 545.0}   ;# along the macro edge, covering dout1[0] to dout1[31]
set write_span     {-40.0 310.0}   ;# along the write edge, covering din0, wmask0 and addr0[1:0]
set unit_padding {u_read_scheduler 2 u_flow_table 1}   ;# sites each side of every cell

# SCAN
set scan_twins {
    dfxtp sdfxtp  dfrtp sdfrtp  dfstp sdfstp  dfrtn sdfrtn  dfxbp sdfxbp  dfrbp sdfrbp
    dfsbp sdfsbp  dfbbn sdfbbn  dfbbp sdfbbp  edfxtp sedfxtp  edfxbp sedfxbp
}
set scan_core_clock  clk_core
set scan_core_chains 8
set scan_ref_clock   clk_ref
set scan_ref_chain   8
set scan_bin_height  10.0

# TIMING REPAIR
set repair_setup_margin 0.0
set max_fanout          24

# DETAILED PLACEMENT
set tie_padding 1

# CLOCK TREE
set clock_gate_cell   sky130_fd_sc_hd__sdlclkp_4   ;# every gate and copy, which drives at most six registers
set clock_root_cell   sky130_fd_sc_hd__clkbuf_16
set clock_max_skew    0.3
set clock_max_slew    0.22   ;# at the slow corner, for 150 ps at the typical one
set clock_leaf_size   32
set clock_tree_cells  {sky130_fd_sc_hd__clkinv_16}
set clock_leaf_cell   sky130_fd_sc_hd__clkinv_16
set clock_cell_sizes  {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_size_slew   0.18   ;# slew at the slow corner up to which tree cells are sized down, for
                             ;# 145 ps at the typical corner on the updated kit
set clock_split_window 0.06  ;# tree cells over the slew aim whose sinks end this close to their
                             ;# tap's latest sink are split, ns
set clock_split_gain  0.02   ;# a kept copy brings those sinks this much earlier, ns
set trunk_cell        sky130_fd_sc_hd__clkinv_16
set trunk_half_cell   sky130_fd_sc_hd__clkinv_8   ;# tap drivers that balance early taps
set trunk_reach       540.0   ;# longest trunk net, um
set trunk_columns     8
set trunk_row_offset  270.0   ;# tap rows above and below the centre, um

# REPAIR AFTER THE TREE
set cts_setup_margin  0.3    ;# kept for the kit update's heavier wires
set hold_margin       0.1

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router for the detailed router's
# own detours; met5 carries only the grid
set route_adjustments {met1 0.45 met2 0.3 met3 0.05 met4 0.15}
set route_setup_margin 1.1   ;# global routes read up to 0.2 ns either side of sign-off; the kit update takes 0.5 ns
set tap_margin        0.10   ;# a balanced tap ends this far ahead of the latest, ns; its delay
                             ;# grew up to 0.075 ns more than the latest tap's on the updated kit
set diode_cell        sky130_fd_sc_hd__diode_2
set antenna_margin    30
set routed_long_wire  1200           ;# um from a driver to its nearest load that makes a long wire
set routed_slew_aim   0.9            ;# ns at the slow corner on the router's extraction; sign-off
                                     ;# read 1.35 times as much on the worst long wire
set routed_wire_buffer sky130_fd_sc_hd__buf_8

# DETAILED ROUTE
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
