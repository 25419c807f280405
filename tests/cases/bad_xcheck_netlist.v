module dargaville_xc (clk_core, clk_ref, ref_epoch, rst_core_n, rst_ref_n, scan_en, test_mode,
    eg_data, eg_first, eg_last, eg_ready, eg_valid, ig_data, ig_first, ig_last, ig_ready, ig_valid,
    scan_in, scan_out);
 input clk_core;
 input clk_ref;
 input ref_epoch;
 input rst_core_n;
 input rst_ref_n;
 input scan_en;
 input test_mode;
 output [255:0] eg_data;
 output [7:0] eg_first;
 output [7:0] eg_last;
 input [7:0] eg_ready;
 output [7:0] eg_valid;
 input [255:0] ig_data;
 input [7:0] ig_first;
 input [7:0] ig_last;
 output [7:0] ig_ready;
 input [7:0] ig_valid;
 input [8:0] scan_in;
 output [8:0] scan_out;
 wire ready_next;
 // A toggling flop without a reset drives ig_ready[0], so it never leaves the unknown state
 sky130_fd_sc_hd__dfxtp_1 \g_port[0].u_aligner/ready_q  (.CLK(clk_core),
    .D(ready_next),
    .Q(ig_ready[0]));
 sky130_fd_sc_hd__inv_1 \g_port[0].u_aligner/_001_  (.A(ig_ready[0]),
    .Y(ready_next));
 assign ig_ready[7:1] = 7'b0;
 assign eg_data = 256'b0;
 assign eg_first = 8'b0;
 assign eg_last = 8'b0;
 assign eg_valid = 8'b0;
 assign scan_out = 9'b0;
endmodule
