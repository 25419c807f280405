// Egress framer of one output: burst headers, a four-entry FIFO and the output register.
module xc_egress_framer #(
  parameter int OUTPUT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // From the mixer and the sequencer
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        sample_first,
  input  logic        sample_last,      // alone, closes an abandoned burst
  input  logic [31:0] hdr_data,

  // Configuration answers, taken on output 0 only
  input  logic        answer_valid,
  input  logic [31:0] answer_header,
  input  logic [31:0] answer_data,
  output logic        answer_taken,

  // Egress port
  input  logic        eg_ready,
  output logic        eg_valid,
  output logic        eg_first,
  output logic        eg_last,
  output logic [31:0] eg_data,

  output logic        overrun_pulse
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    BETWEEN,        // last beat of the burst written, or none started
    FILLING,
    CUT             // rest of the burst is dropped
  } burst_state_e;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } beat_t;

  burst_state_e state_q;
  beat_t [FIFO_DEPTH-1:0] entry_q;
  logic [1:0]   read_index_q;
  logic [1:0]   write_index_q;
  logic [2:0]   count_q;
  beat_t        out_q;
  logic         out_valid_q;
  logic         overrun_q;

  // FIFO READ
  logic       fifo_pop;
  logic [2:0] free;

  assign fifo_pop = (count_q != 3'd0) & (~out_valid_q | eg_ready);

  // Free entries once this cycle's beat has left for the output register
  assign free = 3'(FIFO_DEPTH) - count_q + {2'b00, fifo_pop};

  // WRITE DECISION
  // The header and the first sample go in together, and only if both fit.
  // A sample that takes the last free entry carries last and cuts the burst.
  logic burst_start;
  logic write_header;
  logic write_sample;
  logic drop;
  logic cut_last;
  logic answer_go;

  assign burst_start = sample_valid & sample_first;
  assign write_header = burst_start & (free >= 3'd2);
  assign write_sample = write_header | (sample_valid & ~sample_first & (state_q == FILLING));
  assign drop = sample_valid & ~write_sample;
  assign cut_last = free == (write_header ? 3'd2 : 3'd1);

  // An answer goes between bursts, with the FIFO empty once this cycle's beat
  // has left. Taking it while one beat still leaves lets answers through at
  // period 1, where the only cycle between two bursts has the last sample
  // of the first burst still in the FIFO.
  assign answer_go = (OUTPUT == 0) & answer_valid & (state_q == BETWEEN) & ~sample_valid & (count_q == {2'b00, fifo_pop});

  // FIFO WRITE
  logic [1:0] write_count;
  beat_t      beat_0;
  beat_t      beat_1;
  beat_t      sample_beat;

  assign write_count = (write_header | answer_go) ? 2'd2 : {1'b0, write_sample};
  assign sample_beat = '{first: 1'b0, last: sample_last | cut_last, data: sample_data};

  always_comb begin
    beat_0 = sample_beat;
    beat_1 = sample_beat;
    if (answer_go) begin
      beat_0 = '{first: 1'b1, last: 1'b0, data: answer_header};
      beat_1 = '{first: 1'b0, last: 1'b1, data: answer_data};
    end else if (write_header) begin
      beat_0 = '{first: 1'b1, last: 1'b0, data: hdr_data};
    end
  end

  // One gate per entry. Entries are read only below the count and need no reset.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic  write_first;
    logic  write_second;
    logic  entry_clk;
    beat_t entry_reg_q;

    assign write_first = (write_count != 2'd0) & (write_index_q == 2'(e));
    assign write_second = (write_count == 2'd2) & (write_index_q + 2'd1 == 2'(e));

    xc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_first | write_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_reg_q <= write_first ? beat_0 : beat_1;
    end

    assign entry_q[e] = entry_reg_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= 2'd0;
      write_index_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      assert ({1'b0, count_q} + {2'b00, write_count} <= 4'(FIFO_DEPTH) + {3'b000, fifo_pop}) else $error("egress FIFO %0d overflows", OUTPUT);
      read_index_q <= read_index_q + {1'b0, fifo_pop};
      write_index_q <= write_index_q + write_count;
      count_q <= count_q + {1'b0, write_count} - {2'b00, fifo_pop};
    end
  end

  // BURST STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= BETWEEN;
    end else if (sample_valid) begin
      assert (sample_first || state_q != BETWEEN) else $error("egress %0d sample outside a burst", OUTPUT);
      if (sample_last) begin
        state_q <= BETWEEN;
      end else if (write_sample) begin
        state_q <= cut_last ? CUT : FILLING;
      end else if (burst_start) begin
        state_q <= CUT;
      end
    end else if (sample_last) begin
      state_q <= BETWEEN;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_q <= '0;
      overrun_q <= 1'b0;
    end else begin
      overrun_q <= drop;
      if (fifo_pop) begin
        out_valid_q <= 1'b1;
        out_q <= entry_q[read_index_q];
      end else if (eg_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign answer_taken = answer_go;
  assign eg_valid = out_valid_q;
  assign eg_first = out_q.first;
  assign eg_last = out_q.last;
  assign eg_data = out_q.data;
  assign overrun_pulse = overrun_q;

endmodule
