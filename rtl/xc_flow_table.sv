// Flow table that keeps the run state of every flow from header events, end events and write completions.
module xc_flow_table
  import xc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // TIME BASE
  input  logic                                 time_restart,
  input  logic                                 write_gen,

  // EVENTS FROM THE ALIGNERS
  input  logic [NUM_PORTS-1:0]                 evt_valid,
  input  logic [NUM_PORTS-1:0]                 evt_header,
  input  logic [NUM_PORTS-1:0][3:0]            evt_flow,
  input  logic [NUM_PORTS-1:0][TS_BITS-1:0]    evt_ts,
  output logic [NUM_PORTS-1:0]                 evt_taken,      // the port's event takes effect

  // COMPLETIONS FROM THE RING BANKS, WRITES OF A RUN ONLY
  input  logic [NUM_BANKS-1:0]                 comp_valid,
  input  logic [NUM_BANKS-1:0][3:0]            comp_flow,
  input  logic [NUM_BANKS-1:0][RING_BITS-1:0]  comp_ts,
  input  logic [NUM_BANKS-1:0]                 comp_gen,

  // STATE FOR THE SCHEDULER
  output logic [NUM_FLOWS-1:0]                 flow_started,
  output logic [NUM_FLOWS-1:0][TS_BITS-1:0]    flow_high_water,
  output logic [NUM_FLOWS-1:0][7:0]            flow_run_length,

  // NEW RUNS, THIS CYCLE AND THE FIVE BEFORE IT
  output logic [NUM_FLOWS-1:0]                 new_run_flows,
  output logic [4:0][NUM_FLOWS-1:0]            new_run_history  // entry k: k + 1 cycles ago
);

  localparam int MASK_BITS = WRITE_LEAD;
  localparam int OFFSET_BITS = $clog2(MASK_BITS);

  logic [NUM_FLOWS-1:0]                        started_q;
  logic [NUM_FLOWS-1:0][TS_BITS-1:0]           next_ts_q;
  logic [NUM_FLOWS-1:0]                        ended_q;      // the run's last burst sent its end event
  logic [NUM_FLOWS-1:0][TS_BITS-1:0]           high_water_q;
  logic [NUM_FLOWS-1:0][7:0]                   run_length_q;
  logic [NUM_FLOWS-1:0][MASK_BITS-1:0]         mask_q;       // bit i: high water + 1 + i is written

  logic [NUM_PORTS-1:0]                        event_win;
  logic [NUM_PORTS-1:0][NUM_FLOWS-1:0]         event_flow_hot;
  logic [NUM_BANKS-1:0][NUM_FLOWS-1:0]         comp_flow_hot;
  logic [NUM_BANKS-1:0]                        comp_accept;
  logic [NUM_BANKS-1:0][MASK_BITS-1:0]         comp_bit;
  logic [NUM_FLOWS-1:0]                        new_run_now;
  logic [4:0][NUM_FLOWS-1:0]                   history_q;

  // EVENT ARBITRATION
  // An event stands unless a higher port sends one for the same flow.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      event_win[p] = evt_valid[p];
      for (int q = p + 1; q < NUM_PORTS; q++) begin
        if (evt_valid[q] && evt_flow[q] == evt_flow[p]) begin
          event_win[p] = 1'b0;
        end
      end
      event_flow_hot[p] = event_win[p] ? NUM_FLOWS'(1) << evt_flow[p] : '0;
    end
  end

  // COMPLETION WINDOW
  // A completion counts when high water + 1 <= t <= high water + 32. A
  // write is sent at most 32 past high water and is not counted before it
  // completes, so the low eight bits that it carries place it.
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      logic [RING_BITS-1:0] high_water;
      logic [RING_BITS-1:0] offset;

      comp_flow_hot[k] = NUM_FLOWS'(1) << comp_flow[k];
      high_water = '0;
      for (int f = 0; f < NUM_FLOWS; f++) begin
        high_water = high_water | (high_water_q[f][RING_BITS-1:0] & {RING_BITS{comp_flow_hot[k][f]}});
      end

      offset = comp_ts[k] - high_water - 1'b1;
      comp_accept[k] = comp_valid[k] & (comp_gen[k] == write_gen) & (offset < RING_BITS'(MASK_BITS));
      comp_bit[k] = MASK_BITS'(1) << offset[OFFSET_BITS-1:0];
    end
  end

  // PER FLOW
  for (genvar f = 0; f < NUM_FLOWS; f++) begin : g_flow
    logic [NUM_PORTS-1:0]  event_select;
    logic                  event_any;
    logic                  event_header;
    logic [TS_BITS-1:0]    event_ts;
    logic                  new_run;
    logic [MASK_BITS-1:0]  written;
    logic [1:0]            advance;
    logic [MASK_BITS-1:0]  mask_next;
    logic [4:0]            low_sum;
    logic [TS_BITS-5:0]    high_plus_one;
    logic [TS_BITS-1:0]    high_water_next;
    logic [8:0]            run_sum;
    logic [7:0]            run_length_next;

    // Event of this flow
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        event_select[p] = event_flow_hot[p][f];
      end
      event_any = |event_select;
      event_header = |(event_select & evt_header);
      event_ts = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        event_ts = event_ts | (evt_ts[p] & {TS_BITS{event_select[p]}});
      end
      // A header continues the run only at next_ts and only once the run's
      // last burst has sent its end event. A header while a burst of the run
      // is open, or after one that a header cut short, starts a new run,
      // whichever port sends it, so every timestamp of a run is written by
      // one burst and a run never takes samples from two bursts at once.
      new_run = event_any & event_header & (~started_q[f] | (event_ts != next_ts_q[f]) | ~ended_q[f]);
    end

    assign new_run_now[f] = new_run & ~time_restart;

    // Completions, then the advance over written bits. Writes
    // sent up to the cycle of a new run complete in the two cycles after
    // it, and belong to the older run.
    logic comp_open;

    assign comp_open = ~history_q[0][f] & ~history_q[1][f];

    always_comb begin
      written = mask_q[f];
      for (int k = 0; k < NUM_BANKS; k++) begin
        written = written | (comp_bit[k] & {MASK_BITS{comp_accept[k] & comp_flow_hot[k][f] & comp_open}});
      end

      // High water moves by at most two a cycle, which bounds how far it
      // can rise while a read is in flight.
      advance = written[0] ? (written[1] ? 2'd2 : 2'd1) : 2'd0;

      mask_next = written >> advance;

      // High water and run length by the same advance
      low_sum = {1'b0, high_water_q[f][3:0]} + {3'd0, advance};
      high_plus_one = high_water_q[f][TS_BITS-1:4] + 1'b1;
      high_water_next[3:0] = low_sum[3:0];
      high_water_next[TS_BITS-1:4] = low_sum[4] ? high_plus_one : high_water_q[f][TS_BITS-1:4];

      run_sum = {1'b0, run_length_q[f]} + {7'd0, advance};
      run_length_next = (run_sum > 9'(RUN_MAX)) ? 8'(RUN_MAX) : run_sum[7:0];
    end

    // Only started is reset. The other run registers are loaded by the
    // header that starts a run, and nothing reads them before that.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started_q[f] <= 1'b0;
      end else begin
        if (time_restart) begin
          started_q[f] <= 1'b0;
        end else if (new_run) begin
          started_q[f] <= 1'b1;
        end
        assert (!started_q[f] || run_length_q[f] <= 8'(RUN_MAX))
          else $error("flow %0d: run length %0d past its limit", f, run_length_q[f]);
      end
    end

    // High water moves only when the timestamp above it is written, which
    // is bit 0 of the written mask.
    logic               next_ts_clk;
    logic               high_water_clk;
    logic [TS_BITS-1:0] next_ts_reg_q;
    logic [TS_BITS-1:0] high_water_reg_q;

    xc_clock_gate u_next_ts_gate (
      .clk       (clk),
      .enable    (new_run | (event_any & ~event_header)),
      .scan_en   (scan_en),
      .gated_clk (next_ts_clk)
    );

    xc_clock_gate u_high_water_gate (
      .clk       (clk),
      .enable    (new_run | written[0]),
      .scan_en   (scan_en),
      .gated_clk (high_water_clk)
    );

    always_ff @(posedge next_ts_clk) begin
      next_ts_reg_q <= event_ts;
    end

    always_ff @(posedge high_water_clk) begin
      high_water_reg_q <= new_run ? event_ts - 1'b1 : high_water_next;
    end

    assign next_ts_q[f] = next_ts_reg_q;
    assign high_water_q[f] = high_water_reg_q;

    always_ff @(posedge clk) begin
      if (new_run) begin
        run_length_q[f] <= '0;
        mask_q[f] <= '0;
      end else begin
        run_length_q[f] <= run_length_next;
        mask_q[f] <= mask_next;
      end
      if (event_any) begin
        ended_q[f] <= ~event_header;
      end
    end
  end

  // NEW RUN HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= '0;
    end else begin
      history_q <= {history_q[3:0], new_run_now};
    end
  end

  assign evt_taken = event_win;
  assign new_run_flows = new_run_now;
  assign new_run_history = history_q;
  assign flow_started = started_q;
  assign flow_high_water = high_water_q;
  assign flow_run_length = run_length_q;

endmodule
