# Written by make handoff-eco
# CLOCKS
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_ref -period 100.0 [get_ports clk_ref]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds scan shift off and keeps the reset synchronisers in the reset path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own delays get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ELECTRICAL
# The SRAM view asks 0.04 ns at its address and mask pins, which no cell reaches. Sign-off holds
# those pins to the cells' own limit of 1.5 ns, set here for the whole block; the layout flow
# reads a copy of the view that asks 0.5 ns there, the limit of the view's other inputs
set_max_transition 1.5 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {eg_valid* eg_first* eg_last* eg_data*}]

# CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers, through the register
# nearest that mean on the hand-off netlist and SPEF at ss_100C_1v60. The register differs
# by corner, so each corner has its own file. Mean at each corner, and the arrival of the
# register named here less that mean
# clk_core u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK
#   ss_100C_1v60 mean 2.930096 ns, register -0.003 ps
#   tt_025C_1v80 mean 1.697821 ns, register +3.049 ps
#   ff_n40C_1v95 mean 1.184542 ns, register +0.735 ps
# clk_ref u_ref_reset_sync/sync_q$_DFF_PN0_/CLK
#   ss_100C_1v60 mean 0.283270 ns, register +0.030 ps
#   tt_025C_1v80 mean 0.156883 ns, register +0.023 ps
#   ff_n40C_1v95 mean 0.104546 ns, register +0.017 ps

# INGRESS (clk_core)
set ingress_in [get_ports {ig_valid* ig_first* ig_last* ig_data*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -max 5.3 $ingress_in
set_input_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -min 0.0 $ingress_in
set_output_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -max 5.3 [get_ports ig_ready*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -min 0.0 [get_ports ig_ready*]

# EGRESS (clk_core)
set egress_out [get_ports {eg_valid* eg_first* eg_last* eg_data*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -max 6.0 [get_ports eg_ready*]
set_input_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -min 0.0 [get_ports eg_ready*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -max 6.0 $egress_out
set_output_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -min 0.0 $egress_out

# SCAN PORTS (chains 0 to 7 on clk_core, chain 8 on clk_ref)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -max 5.3 $core_scan_in
set_input_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -min 0.0 $core_scan_in
set_output_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -max 5.3 $core_scan_out
set_output_delay -clock clk_core -reference_pin [get_pins {u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK}] -min 0.0 $core_scan_out

# REFERENCE (clk_ref)
set ref_in [get_ports {ref_epoch scan_in[8]}]
set_input_delay -clock clk_ref -reference_pin [get_pins {u_ref_reset_sync/sync_q$_DFF_PN0_/CLK}] -max 5.3 $ref_in
set_input_delay -clock clk_ref -reference_pin [get_pins {u_ref_reset_sync/sync_q$_DFF_PN0_/CLK}] -min 0.0 $ref_in
set_output_delay -clock clk_ref -reference_pin [get_pins {u_ref_reset_sync/sync_q$_DFF_PN0_/CLK}] -max 5.3 [get_ports scan_out[8]]
set_output_delay -clock clk_ref -reference_pin [get_pins {u_ref_reset_sync/sync_q$_DFF_PN0_/CLK}] -min 0.0 [get_ports scan_out[8]]

# CROSSINGS
# The epoch level crosses from clk_ref into the two-flop synchroniser on clk_core. It is held
# for two clk_ref cycles, so only its wire needs a bound: one clk_core period, without hold
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
# Same crossing as above: a synchroniser input has no hold requirement
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# Both resets assert asynchronously and are released through their synchronisers, so their
# wires get the room that a clk_core input has after its 5.3 ns budget, and no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ref_n}]
# Same resets as above: asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n}]
