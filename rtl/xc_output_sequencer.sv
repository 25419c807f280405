// Output sequencer: start, stop, due ticks, term timestamps and burst framing of one output.
module xc_output_sequencer
  import xc_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Time base
  input  logic                      phase,
  input  logic [31:0]               tick_count,
  input  logic                      time_valid,
  input  logic                      time_restart,

  // Configuration
  input  logic                      out_enable,
  input  logic [1:0]                out_period_code,
  input  logic [15:0]               out_burst_length,
  input  logic [15:0]               out_delay,
  input  logic [1:0]                term_enable,
  input  logic [1:0][2:0]           term_ratio,
  input  logic [1:0][7:0]           term_gain,

  // Read scheduler
  output logic                      start_valid,
  output logic [31:0]               start_due,
  output logic [1:0][TS_BITS-1:0]   start_ts,
  output logic [1:0][1:0]           start_phase,
  output logic                      running,
  output logic                      read_gen,

  // Read-ahead buffer
  output logic                      accept,
  output logic [1:0]                pop,
  input  logic [1:0]                front_valid,
  input  logic [1:0][7:0]           front_tag,
  input  logic [1:0][31:0]          front_data,

  // Mixer and framer
  output logic                      mix_valid,
  output logic [1:0][31:0]          mix_sample,
  output logic [1:0][7:0]           mix_gain,
  output logic                      mix_first,
  output logic                      mix_last,     // without mix_valid, closes an abandoned burst
  output logic [31:0]               hdr_data
);

  // START DECISION
  // A start taken in a phase-1 cycle waits one cycle, so every start is
  // computed from the tick count of its first tick N0.
  logic enable_q;
  logic start_pending_q;
  logic enable_rise;
  logic start_now;

  assign enable_rise = out_enable & ~enable_q;
  assign start_now = start_pending_q | (~phase & enable_rise & time_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      start_pending_q <= 1'b0;
    end else begin
      enable_q <= out_enable;
      start_pending_q <= phase & out_enable & (time_restart | (~enable_q & time_valid));
    end
  end

  // FIRST SAMPLE
  // With x = N0 + 16 - delay, m0 = ceil(x / P) and D0 = N0 + 16 + ((-x) mod P)
  // while x > 0, else m0 = 0 and D0 = delay. The first stage forms x, the
  // second the quotient and D0, and both stages see the same tick count.
  logic [33:0] lead;
  logic        start_stage_q;
  logic        lead_positive_q;
  logic [31:0] lead_q;

  assign lead = {2'b00, tick_count} + 34'(START_LEAD) - {18'd0, out_delay};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage_q <= 1'b0;
    end else begin
      start_stage_q <= start_now;
    end
  end

  // Read only in the cycle after a start
  always_ff @(posedge clk) begin
    lead_positive_q <= ~lead[33] & (lead != 34'd0);
    lead_q <= lead[31:0];
  end

  // START VALUES
  logic [1:0]               period_mask;   // P - 1
  logic [1:0]               remainder;
  logic [1:0]               round_up;
  logic [29:0]              first_index;
  logic [31:0]              first_due;
  logic [1:0][TS_BITS-1:0]  first_ts;
  logic [1:0][1:0]          first_phase;

  assign period_mask = {out_period_code[1], |out_period_code};
  assign remainder = lead_q[1:0] & period_mask;
  assign round_up = (2'd0 - remainder) & period_mask;
  assign first_index = lead_positive_q ? 30'(lead_q >> out_period_code) + 30'(remainder != 2'd0) : 30'd0;
  assign first_due = lead_positive_q ? tick_count + 32'(START_LEAD) + {30'd0, round_up} : {16'd0, out_delay};

  for (genvar i = 0; i < 2; i++) begin : g_first
    always_comb begin
      first_phase[i] = 2'd0;
      case (term_ratio[i])
        REPEAT_2: begin
          first_ts[i] = first_index[TS_BITS:1];
          first_phase[i] = {1'b0, first_index[0]};
        end
        REPEAT_4: begin
          first_ts[i] = first_index[TS_BITS+1:2];
          first_phase[i] = first_index[1:0];
        end
        SKIP_2: first_ts[i] = {first_index[TS_BITS-2:0], 1'b0};
        SKIP_4: first_ts[i] = {first_index[TS_BITS-3:0], 2'b00};
        default: first_ts[i] = first_index[TS_BITS-1:0];
      endcase
    end
  end

  // RUN STATE
  // The buffer takes arrivals from the fourth tick after N0 on. Reads granted
  // before the start have landed by then, which covers two restarts close
  // enough together to bring back the old read generation bit.
  logic       start_valid_q;
  logic       active_q;
  logic       accept_q;
  logic [1:0] settle_q;
  logic       read_gen_q;
  logic       stop_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
      active_q <= 1'b0;
      accept_q <= 1'b0;
      settle_q <= 2'd0;
      read_gen_q <= 1'b0;
    end else begin
      start_valid_q <= start_stage_q & ~time_restart;
      if (start_now) begin
        read_gen_q <= ~read_gen_q;
      end
      if (time_restart || start_now || stop_now) begin
        active_q <= 1'b0;
        accept_q <= 1'b0;
        settle_q <= 2'd0;
      end else if (start_valid_q) begin
        active_q <= 1'b1;
      end else if (phase && active_q && !accept_q) begin
        if (settle_q == 2'd2) begin
          accept_q <= 1'b1;
        end else begin
          settle_q <= settle_q + 2'd1;
        end
      end
    end
  end

  // PLAYOUT
  logic [31:0]             due_q;
  logic [1:0][TS_BITS-1:0] ts_q;
  logic [1:0][1:0]         repeat_q;
  logic [15:0]             burst_index_q;
  logic                    due_now;
  logic                    burst_first;
  logic [15:0]             burst_index_next;
  logic                    burst_end;
  logic                    play;
  logic                    abandon;
  logic [1:0]              match;

  // A due tick is never more than 65535 ticks ahead of the tick count and is
  // met before it is passed, so its low 16 bits are enough to find it.
  assign due_now = ~phase & active_q & ~start_now & (tick_count[15:0] == due_q[15:0]);
  assign burst_first = burst_index_q == 16'd0;
  assign burst_index_next = burst_index_q + 16'd1;
  assign burst_end = ~out_enable | (burst_index_next == out_burst_length);

  // A stop ends the open burst with the next due sample, and starts none
  assign play = due_now & ~(~out_enable & burst_first);
  assign stop_now = due_now & ~out_enable;

  // A restart in mid-burst leaves the burst without a last sample
  assign abandon = active_q & ~burst_first & (time_restart | start_now);

  // Only the start values go to the scheduler. After the start the upper
  // bits of the due tick and of the timestamps are no longer read, so they
  // are loaded and not counted.
  always_ff @(posedge clk) begin
    if (start_stage_q) begin
      due_q <= first_due;
    end else if (due_now) begin
      due_q[TS_BITS-1:0] <= due_q[TS_BITS-1:0] + (TS_BITS'(1) << out_period_code);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (active_q) begin
      assert ((due_q[TS_BITS-1:0] - tick_count[TS_BITS-1:0]) <= TS_BITS'(65535)) else $error("due tick out of reach of the 16-bit compare");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_index_q <= 16'd0;
    end else if (start_stage_q) begin
      burst_index_q <= 16'd0;
    end else if (due_now) begin
      burst_index_q <= burst_end ? 16'd0 : burst_index_next;
    end
  end

  // TERM TIMESTAMP GATES
  // The low byte counts at every due tick, the rest is loaded only at the start.
  logic ts_low_clk;
  logic ts_high_clk;

  xc_clock_gate u_ts_low_gate (
    .clk       (clk),
    .enable    (start_stage_q | due_now),
    .scan_en   (scan_en),
    .gated_clk (ts_low_clk)
  );

  xc_clock_gate u_ts_high_gate (
    .clk       (clk),
    .enable    (start_stage_q),
    .scan_en   (scan_en),
    .gated_clk (ts_high_clk)
  );

  // TERMS
  for (genvar i = 0; i < 2; i++) begin : g_term
    logic                last_use;
    logic [2:0]          step;
    logic [1:0]          repeat_next;
    logic [7:0]          ts_low_reg_q;
    logic [TS_BITS-9:0]  ts_high_reg_q;

    assign match[i] = front_valid[i] & (front_tag[i] == ts_q[i][7:0]);

    always_comb begin
      last_use = 1'b1;
      step = 3'd1;
      repeat_next = 2'd0;
      case (term_ratio[i])
        REPEAT_2: begin
          last_use = repeat_q[i][0];
          step = {2'b00, last_use};
          repeat_next = last_use ? 2'd0 : 2'd1;
        end
        REPEAT_4: begin
          last_use = repeat_q[i] == 2'd3;
          step = {2'b00, last_use};
          repeat_next = repeat_q[i] + 2'd1;
        end
        SKIP_2: step = 3'd2;
        SKIP_4: step = 3'd4;
        default: step = 3'd1;
      endcase
    end

    assign pop[i] = due_now & match[i] & last_use;

    always_ff @(posedge ts_low_clk) begin
      if (start_stage_q) begin
        ts_low_reg_q <= first_ts[i][7:0];
      end else begin
        ts_low_reg_q <= ts_low_reg_q + {5'd0, step};
      end
    end

    always_ff @(posedge ts_high_clk) begin
      ts_high_reg_q <= first_ts[i][TS_BITS-1:8];
    end

    assign ts_q[i] = {ts_high_reg_q, ts_low_reg_q};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        repeat_q[i] <= 2'd0;
      end else if (start_stage_q) begin
        repeat_q[i] <= first_phase[i];
      end else if (due_now) begin
        repeat_q[i] <= repeat_next;
      end
    end

    // Entries arrive in fetch order and each is used by its due tick, so a
    // front that does not match must be a later sample.
    always_ff @(posedge clk) begin
      if (due_now && front_valid[i]) begin
        assert ((front_tag[i] - ts_q[i][7:0]) < 8'd128) else $error("term %0d front is older than its due sample", i);
      end
    end
  end

  // MIXER INPUTS
  logic                   mix_valid_q;
  logic                   mix_first_q;
  logic                   mix_last_q;
  logic [1:0][31:0]       mix_sample_q;
  logic [1:0][7:0]        mix_gain_q;
  logic [TS_BITS-1:0]     hdr_due_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid_q <= 1'b0;
      mix_last_q <= 1'b0;
    end else begin
      mix_valid_q <= play;
      mix_last_q <= (play & burst_end) | abandon;
    end
  end

  // A missing or disabled term is mixed as a zero sample. Zeroing the word
  // rather than the gain keeps entries never written since reset out of the
  // mix in four-state simulation. Words are read only under mix_valid.
  always_ff @(posedge clk) begin
    mix_first_q <= burst_first;
    mix_gain_q <= term_gain;
    for (int i = 0; i < 2; i++) begin
      mix_sample_q[i] <= (term_enable[i] & match[i]) ? front_data[i] : 32'd0;
    end
  end

  // The framer writes the header four cycles later, when the next burst
  // cannot have started yet.
  logic hdr_clk;

  xc_clock_gate u_hdr_gate (
    .clk       (clk),
    .enable    (due_now & burst_first),
    .scan_en   (scan_en),
    .gated_clk (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_due_q <= due_q[TS_BITS-1:0];
  end

  // OUTPUTS
  assign start_valid = start_valid_q;
  assign start_due = due_q;
  assign start_ts = ts_q;
  assign start_phase = repeat_q;
  // A stopped run keeps active_q until its last due tick, so an enable
  // written before then must not expose its fetch state to the scheduler
  // while the start is pending.
  assign running = active_q & out_enable & ~enable_rise & ~start_pending_q;
  assign read_gen = read_gen_q;
  assign accept = accept_q;
  assign mix_valid = mix_valid_q;
  assign mix_first = mix_first_q;
  assign mix_last = mix_last_q;
  assign mix_sample = mix_sample_q;
  assign mix_gain = mix_gain_q;
  assign hdr_data = {4'(OUTPUT), hdr_due_q};

endmodule
