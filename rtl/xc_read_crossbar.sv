// Crossbar from the ring banks' capture registers to the read-ahead buffers.
module xc_read_crossbar
  import xc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               phase,

  // Grants as the banks take them
  input  logic [NUM_BANKS-1:0]               gnt_valid,
  input  logic [NUM_BANKS-1:0][3:0]          gnt_flow,
  input  logic [NUM_BANKS-1:0][2:0]          gnt_output,
  input  logic [NUM_BANKS-1:0]               gnt_term,
  input  logic [NUM_BANKS-1:0][7:0]          gnt_tag,
  input  logic [NUM_BANKS-1:0]               gnt_gen,

  input  logic [NUM_BANKS-1:0][31:0]         capture,     // three cycles after the grant

  // Flow table
  input  logic [4:0][NUM_FLOWS-1:0]          new_run_history,

  output logic [NUM_TERMS-1:0]               cancel_pulse,

  output logic [NUM_OUTPUTS-1:0]             arrive_valid,
  output logic [NUM_OUTPUTS-1:0]             arrive_term,
  output logic [NUM_OUTPUTS-1:0][7:0]        arrive_tag,
  output logic [NUM_OUTPUTS-1:0]             arrive_gen,
  output logic [NUM_OUTPUTS-1:0][31:0]       arrive_data
);

  localparam int DELAY = 3;

  // GRANT DELAY
  // The last stage lines up with the capture registers.
  logic [DELAY-1:0][NUM_BANKS-1:0]      valid_q;
  logic [DELAY-1:0][NUM_BANKS-1:0][2:0] output_q;
  logic [DELAY-1:0][NUM_BANKS-1:0]      term_q;
  logic [DELAY-1:0][NUM_BANKS-1:0][7:0] tag_q;
  logic [DELAY-1:0][NUM_BANKS-1:0]      gen_q;

  // RUN CHECK
  // A read was allowed by the flow table of the first cycle of its selection
  // tick, four cycles before the first cycle of its frame and five before
  // the second. A new run of its flow in any cycle from that one to the one
  // before this can put a write on the same row ahead of the read, so the
  // read is dropped and counted as late.
  logic [NUM_BANKS-1:0]     cancel;
  logic [NUM_TERMS-1:0]     cancel_term;
  logic [NUM_TERMS-1:0]     cancel_first_q;
  logic [NUM_TERMS-1:0]     cancel_both_q;
  logic [NUM_TERMS-1:0]     cancel_pulse_q;

  always_comb begin
    cancel_term = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [4:0] seen;
      for (int k = 0; k < 5; k++) begin
        seen[k] = new_run_history[k][gnt_flow[b]];
      end
      cancel[b] = gnt_valid[b] & ((|seen[3:0]) | (phase & seen[4]));
      if (cancel[b]) begin
        cancel_term[{gnt_output[b], gnt_term[b]}] = 1'b1;
      end
    end
  end

  // Both frame cycles of a tick count their drops in the same phase-1
  // cycle, which keeps them apart from the scheduler's drops of phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      cancel_first_q <= '0;
      cancel_both_q <= '0;
      cancel_pulse_q <= '0;
    end else begin
      valid_q <= {valid_q[DELAY-2:0], gnt_valid & ~cancel};
      cancel_first_q <= cancel_term & {NUM_TERMS{~phase}};
      cancel_both_q <= cancel_first_q | (cancel_term & {NUM_TERMS{phase}});
      cancel_pulse_q <= cancel_both_q;
    end
  end

  assign cancel_pulse = cancel_pulse_q;

  // Grant fields are read only under their valid bit
  always_ff @(posedge clk) begin
    output_q <= {output_q[DELAY-2:0], gnt_output};
    term_q <= {term_q[DELAY-2:0], gnt_term};
    tag_q <= {tag_q[DELAY-2:0], gnt_tag};
    gen_q <= {gen_q[DELAY-2:0], gnt_gen};
  end

  // OUTPUT SELECT
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    logic [NUM_BANKS-1:0] select;
    logic                 term;
    logic [7:0]           tag;
    logic                 gen;
    logic [31:0]          data;
    logic                 arrive_valid_q;
    logic                 arrive_term_q;
    logic [7:0]           arrive_tag_q;
    logic                 arrive_gen_q;
    logic [31:0]          arrive_data_q;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign select[b] = valid_q[DELAY-1][b] & (output_q[DELAY-1][b] == 3'(o));
    end

    // The frame gives each output at most one bank a cycle, so an OR of the
    // selected words is the mux.
    always_comb begin
      term = 1'b0;
      tag = 8'd0;
      gen = 1'b0;
      data = 32'd0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        term = term | (select[b] & term_q[DELAY-1][b]);
        tag = tag | ({8{select[b]}} & tag_q[DELAY-1][b]);
        gen = gen | (select[b] & gen_q[DELAY-1][b]);
        data = data | ({32{select[b]}} & capture[b]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrive_valid_q <= 1'b0;
      end else begin
        assert ((select & (select - NUM_BANKS'(1))) == '0) else $error("two banks read for output %0d in one cycle", o);
        arrive_valid_q <= |select;
      end
    end

    always_ff @(posedge clk) begin
      arrive_term_q <= term;
      arrive_tag_q <= tag;
      arrive_gen_q <= gen;
      arrive_data_q <= data;
    end

    assign arrive_valid[o] = arrive_valid_q;
    assign arrive_term[o] = arrive_term_q;
    assign arrive_tag[o] = arrive_tag_q;
    assign arrive_gen[o] = arrive_gen_q;
    assign arrive_data[o] = arrive_data_q;
  end

endmodule
