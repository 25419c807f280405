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
 wire chain0_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain0/first_q  (.CLK(clk_core),
    .D(ig_data[0]),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(chain0_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain0/last_q  (.CLK(clk_core),
    .D(ig_data[0]),
    .SCD(chain0_first),
    .SCE(scan_en),
    .Q(scan_out[0]));
 wire chain1_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain1/first_q  (.CLK(clk_core),
    .D(ig_data[1]),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(chain1_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain1/last_q  (.CLK(clk_core),
    .D(ig_data[1]),
    .SCD(chain1_first),
    .SCE(scan_en),
    .Q(scan_out[1]));
 wire chain2_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain2/first_q  (.CLK(clk_core),
    .D(ig_data[2]),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .Q(chain2_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain2/last_q  (.CLK(clk_core),
    .D(ig_data[2]),
    .SCD(chain2_first),
    .SCE(scan_en),
    .Q(scan_out[2]));
 wire chain3_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain3/first_q  (.CLK(clk_core),
    .D(ig_data[3]),
    .SCD(scan_in[3]),
    .SCE(scan_en),
    .Q(chain3_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain3/last_q  (.CLK(clk_core),
    .D(ig_data[3]),
    .SCD(chain3_first),
    .SCE(scan_en),
    .Q(scan_out[3]));
 wire chain4_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain4/first_q  (.CLK(clk_core),
    .D(ig_data[4]),
    .SCD(scan_in[4]),
    .SCE(scan_en),
    .Q(chain4_first));
 // The scan enable of this flop is tied low, so it loads D while the chain shifts
 sky130_fd_sc_hd__sdfxtp_1 \chain4/last_q  (.CLK(clk_core),
    .D(ig_data[4]),
    .SCD(chain4_first),
    .SCE(1'b0),
    .Q(scan_out[4]));
 wire chain5_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain5/first_q  (.CLK(clk_core),
    .D(ig_data[5]),
    .SCD(scan_in[5]),
    .SCE(scan_en),
    .Q(chain5_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain5/last_q  (.CLK(clk_core),
    .D(ig_data[5]),
    .SCD(chain5_first),
    .SCE(scan_en),
    .Q(scan_out[5]));
 wire chain6_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain6/first_q  (.CLK(clk_core),
    .D(ig_data[6]),
    .SCD(scan_in[6]),
    .SCE(scan_en),
    .Q(chain6_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain6/last_q  (.CLK(clk_core),
    .D(ig_data[6]),
    .SCD(chain6_first),
    .SCE(scan_en),
    .Q(scan_out[6]));
 wire chain7_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain7/first_q  (.CLK(clk_core),
    .D(ig_data[7]),
    .SCD(scan_in[7]),
    .SCE(scan_en),
    .Q(chain7_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain7/last_q  (.CLK(clk_core),
    .D(ig_data[7]),
    .SCD(chain7_first),
    .SCE(scan_en),
    .Q(scan_out[7]));
 wire chain8_first;
 sky130_fd_sc_hd__sdfxtp_1 \chain8/first_q  (.CLK(clk_ref),
    .D(ig_data[8]),
    .SCD(scan_in[8]),
    .SCE(scan_en),
    .Q(chain8_first));
 sky130_fd_sc_hd__sdfxtp_1 \chain8/last_q  (.CLK(clk_ref),
    .D(ig_data[8]),
    .SCD(chain8_first),
    .SCE(scan_en),
    .Q(scan_out[8]));
 assign eg_data = 256'b0;
 assign eg_first = 8'b0;
 assign eg_last = 8'b0;
 assign eg_valid = 8'b0;
 assign ig_ready = 8'b0;
endmodule
