// Frame staging and bank grant registers: the reads granted in tick S go to the banks in tick S + 2.
module xc_sched_frame
  import xc_pkg::*;
#(
  localparam int NUM_PAIRS = NUM_OUTPUTS * (NUM_OUTPUTS - 1) / 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            phase,

  // Selection, valid in phase 1
  input  logic [NUM_TERMS-1:0]            grant,
  input  logic [NUM_PAIRS-1:0]            link_same,
  input  logic [NUM_PAIRS-1:0]            link_flip,
  input  logic [NUM_OUTPUTS-1:0]          read_gen,

  // Timestamps of the grants, valid in the phase-0 cycle after the selection
  input  logic [NUM_TERMS-1:0][7:0]       fetched_ts_low,

  // Configuration
  input  logic [NUM_TERMS-1:0][3:0]       flow,

  // Ring banks
  output logic [NUM_BANKS-1:0]            gnt_valid,
  output logic [NUM_BANKS-1:0][8:0]       gnt_row,
  output logic [NUM_BANKS-1:0][2:0]       gnt_output,
  output logic [NUM_BANKS-1:0]            gnt_term,
  output logic [NUM_BANKS-1:0][7:0]       gnt_tag,
  output logic [NUM_BANKS-1:0]            gnt_gen,
  output logic [3:0]                      read_grants
);

  // CHOSEN READS
  // Taken at the end of the selection tick, valid in the phase-0 cycle after it
  logic [NUM_TERMS-1:0]      chosen_q;
  logic [NUM_OUTPUTS-1:0]    chosen_gen_q;
  logic [NUM_PAIRS-1:0]      same_q;
  logic [NUM_PAIRS-1:0]      flip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_q <= '0;
    end else begin
      chosen_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    chosen_gen_q <= read_gen;
    same_q <= link_same;
    flip_q <= link_flip;
  end

  // COLOURING
  logic [NUM_OUTPUTS-1:0] swap;

  xc_sched_colour u_colour (
    .link_same (same_q),
    .link_flip (flip_q),
    .swap      (swap)
  );

  // FRAME
  // Held through both cycles of the frame, which the grant registers take
  // one cycle ahead: the first cycle's reads in phase 1, the second's in phase 0.
  logic [NUM_TERMS-1:0]      framed_q;
  logic [NUM_TERMS-1:0][7:0] framed_ts_q;
  logic [NUM_OUTPUTS-1:0]    framed_gen_q;
  logic [NUM_OUTPUTS-1:0]    swap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_q <= '0;
    end else if (!phase) begin
      framed_q <= chosen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      framed_ts_q <= fetched_ts_low;
      framed_gen_q <= chosen_gen_q;
      swap_q <= swap;
    end
  end

  // GRANT SELECTION
  logic [NUM_TERMS-1:0]                take;
  logic [NUM_BANKS-1:0][NUM_TERMS-1:0] pick;

  always_comb begin
    for (int j = 0; j < NUM_TERMS; j++) begin
      logic [2:0] bank;
      bank = framed_ts_q[j][2:0] + flow[j][2:0];
      take[j] = framed_q[j] & ((swap_q[j/2] ^ j[0]) == ~phase);
      for (int b = 0; b < NUM_BANKS; b++) begin
        pick[b][j] = take[j] & (bank == 3'(b));
      end
    end
  end

  logic [NUM_BANKS-1:0]      valid_next;
  logic [NUM_BANKS-1:0][8:0] row_next;
  logic [NUM_BANKS-1:0][2:0] output_next;
  logic [NUM_BANKS-1:0]      term_next;
  logic [NUM_BANKS-1:0][7:0] tag_next;
  logic [NUM_BANKS-1:0]      gen_next;
  logic [3:0]                count_next;

  always_comb begin
    count_next = 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      valid_next[b] = |pick[b];
      row_next[b] = '0;
      output_next[b] = '0;
      term_next[b] = 1'b0;
      tag_next[b] = '0;
      gen_next[b] = 1'b0;
      for (int j = 0; j < NUM_TERMS; j++) begin
        if (pick[b][j]) begin
          row_next[b] = row_next[b] | {flow[j], framed_ts_q[j][7:3]};
          output_next[b] = output_next[b] | 3'(j / 2);
          term_next[b] = term_next[b] | j[0];
          tag_next[b] = tag_next[b] | framed_ts_q[j];
          gen_next[b] = gen_next[b] | framed_gen_q[j/2];
        end
      end
      count_next = count_next + {3'd0, valid_next[b]};
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      read_grants <= 4'd0;
    end else begin
      gnt_valid <= valid_next;
      read_grants <= count_next;
    end
  end

  // Read only under gnt_valid
  always_ff @(posedge clk) begin
    gnt_row <= row_next;
    gnt_output <= output_next;
    gnt_term <= term_next;
    gnt_tag <= tag_next;
    gnt_gen <= gen_next;
  end

  // FRAME CHECKS
  // Two grants at most per bank and tick, and one read per bank and per
  // output in each cycle
  logic [NUM_BANKS-1:0] crowded;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_TERMS-1:0] in_bank;
      logic [NUM_TERMS-1:0] beyond_first;
      for (int j = 0; j < NUM_TERMS; j++) begin
        in_bank[j] = chosen_q[j] & ((fetched_ts_low[j][2:0] + flow[j][2:0]) == 3'(b));
      end
      beyond_first = in_bank & (in_bank - 16'd1);
      crowded[b] = (beyond_first & (beyond_first - 16'd1)) != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (phase || !crowded[b]) else $error("bank %0d granted more than two reads", b);
        assert ((pick[b] & (pick[b] - 16'd1)) == '0) else $error("bank %0d has two reads in one cycle", b);
        for (int c = b + 1; c < NUM_BANKS; c++) begin
          assert (!(gnt_valid[b] && gnt_valid[c] && gnt_output[b] == gnt_output[c]))
            else $error("output %0d reads banks %0d and %0d in one cycle", gnt_output[b], b, c);
        end
      end
    end
  end

endmodule
