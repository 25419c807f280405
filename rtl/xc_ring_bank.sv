// Ring bank around one SRAM macro, written on port 0 and read on port 1.
module xc_ring_bank
  import xc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // WRITE FROM THE ROTATION
  input  logic               wr_valid,
  input  logic [3:0]         wr_flow,
  input  logic [RING_BITS-1:0] wr_ts,
  input  logic [31:0]        wr_data,
  input  logic               wr_gen,
  input  logic               wr_own,       // write of its flow's current run

  // GRANT FROM THE SCHEDULER
  input  logic               gnt_valid,
  input  logic [8:0]         gnt_row,

  // READ DATA TO THE CROSSBAR
  output logic [31:0]        capture_q,

  // COMPLETION TO THE FLOW TABLE, WRITES OF A RUN ONLY
  output logic               comp_valid,
  output logic [3:0]         comp_flow,
  output logic [RING_BITS-1:0] comp_ts,
  output logic               comp_gen
);

  logic               write_valid_q;
  logic [3:0]         write_flow_q;
  logic [RING_BITS-1:0] write_ts_q;
  logic [31:0]        write_data_q;
  logic               write_gen_q;
  logic               write_own_q;
  logic [8:0]         write_row;
  logic               read_valid_q;
  logic [8:0]         read_row_q;
  logic               comp_valid_q;
  logic [3:0]         comp_flow_q;
  logic [RING_BITS-1:0] comp_ts_q;
  logic               comp_gen_q;
  logic [31:0]        dout1;

  // WRITE AND READ REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      comp_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
      read_valid_q <= gnt_valid;
      // A write that belongs to no run reaches the SRAM but not the flow table
      comp_valid_q <= write_valid_q & write_own_q;
    end
  end

  always_ff @(posedge clk) begin
    write_flow_q <= wr_flow;
    write_ts_q <= wr_ts;
    write_data_q <= wr_data;
    write_gen_q <= wr_gen;
    write_own_q <= wr_own;
    read_row_q <= gnt_row;
    comp_flow_q <= write_flow_q;
    comp_ts_q <= write_ts_q;
    comp_gen_q <= write_gen_q;
  end

  // Row 32f + ((t >> 3) mod 32)
  assign write_row = {write_flow_q, write_ts_q[7:3]};

  // SRAM
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_valid_q),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data_q),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_valid_q),
    .addr1  (read_row_q),
    .dout1  (dout1)
  );

  // CAPTURE
  // Read data leaves the macro after the falling edge, so only half a cycle
  // is left to reach these flops. They take dout1 in every cycle, with no
  // enable or reset in front of them, and are placed at the dout1 pins.
  always_ff @(posedge clk) begin
    capture_q <= dout1;
  end

  assign comp_valid = comp_valid_q;
  assign comp_flow = comp_flow_q;
  assign comp_ts = comp_ts_q;
  assign comp_gen = comp_gen_q;

endmodule
