// Fetch state of one output's two terms, with their flow-table checks.
module xc_sched_output
  import xc_pkg::*;
#(
  parameter int WINDOW = 8,
  localparam int SLACK_MAX = WINDOW - LEAD_MIN,
  localparam int SLACK_BITS = $clog2(SLACK_MAX + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              phase,
  input  logic [31:0]                       entry_tick,       // tick count + WINDOW + 1

  // Output sequencer
  input  logic                              start_valid,
  input  logic [31:0]                       start_due,
  input  logic [1:0][TS_BITS-1:0]           start_ts,
  input  logic [1:0][1:0]                   start_phase,
  input  logic                              running,

  // Configuration
  input  logic [1:0]                        term_enable,
  input  logic [1:0][3:0]                   term_flow,
  input  logic [1:0][2:0]                   term_ratio,
  input  logic [1:0]                        period_code,

  // Flow table
  input  logic [NUM_FLOWS-1:0]              flow_started,
  input  logic [NUM_FLOWS-1:0][TS_BITS-1:0] flow_high_water,
  input  logic [NUM_FLOWS-1:0][7:0]         flow_run_length,

  // Arbiter, valid in phase 1
  input  logic [1:0]                        grant,
  output logic [1:0]                        request_q,
  output logic [1:0]                        last_call_q,      // D - S = LEAD_MIN
  output logic [1:0]                        expired_q,
  output logic [1:0][SLACK_BITS-1:0]        slack,
  output logic [1:0][7:0]                   ts_low,

  // Frame, valid in the phase-0 cycle after a grant
  output logic [1:0][7:0]                   fetched_ts_low
);

  // WINDOW ENTRY
  // Both terms share the first due tick D0, which waits here until D - S
  // reaches WINDOW + 1. The sequencer raises start_valid in a phase-0 cycle
  // at least 15 ticks before D0 and holds running high from the next cycle,
  // so the entry tick is never stepped over. D0 - S stays below 2^16 while
  // waiting, which lets the comparison use the low DUE_BITS bits alone.
  localparam int DUE_BITS = 17;

  logic                near_q;
  logic [DUE_BITS-1:0] due_q;
  logic                enter;
  logic                take_part;

  assign enter = phase & running & ~start_valid & ~near_q & (due_q == entry_tick[DUE_BITS-1:0]);
  assign take_part = ~phase & running & ~start_valid & near_q;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      due_q <= start_due[DUE_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_q <= 1'b0;
    end else if (start_valid) begin
      near_q <= 1'b0;
    end else if (enter) begin
      near_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(start_valid && phase)) else $error("start in a phase-1 cycle");
      if (start_valid) begin
        assert ((start_due - entry_tick) < 32'h0001_0000) else $error("first due tick %0d too far ahead", start_due);
      end
      if (phase && running && !start_valid && !near_q) begin
        assert ((due_q - entry_tick[DUE_BITS-1:0]) < DUE_BITS'(32'h0001_0000)) else $error("window entry passed");
      end
    end
  end

  // TERMS
  for (genvar i = 0; i < 2; i++) begin : g_term
    logic [TS_BITS-1:0] ts_q;
    logic [4:0]         slack_q;          // D - S - LEAD_MIN
    logic [1:0]         repeat_phase_q;
    logic               active_q;
    logic               active;
    logic               started;
    logic [TS_BITS-1:0] behind;           // high water - t
    logic               in_run;
    logic               advance;
    logic [2:0]         ts_step;
    logic [2:0]         uses;
    logic [4:0]         spacing;

    // Flow-table check
    assign started = flow_started[term_flow[i]];
    assign behind = flow_high_water[term_flow[i]] - ts_q;
    assign in_run = started & (behind[TS_BITS-1:8] == '0) & (behind[7:0] < flow_run_length[term_flow[i]]);

    // Selection inputs, registered in phase 0 and read in phase 1
    assign active = take_part & term_enable[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        request_q[i] <= 1'b0;
        last_call_q[i] <= 1'b0;
      end else begin
        active_q <= active;
        request_q[i] <= active & (slack_q <= 5'(SLACK_MAX)) & in_run;
        last_call_q[i] <= active & (slack_q == 5'd0);
      end
    end

    // Read only together with last_call_q
    always_ff @(posedge clk) begin
      expired_q[i] <= started & ~behind[TS_BITS-1] & ~in_run;
    end

    // Step to the next sample
    assign advance = grant[i] | last_call_q[i];

    always_comb begin
      ts_step = 3'd1;
      uses = 3'd1;
      case (term_ratio[i])
        REPEAT_2: uses = 3'd2 - {1'b0, repeat_phase_q};
        REPEAT_4: uses = 3'd4 - {1'b0, repeat_phase_q};
        SKIP_2:   ts_step = 3'd2;
        SKIP_4:   ts_step = 3'd4;
        default:  ts_step = 3'd1;
      endcase
    end

    assign spacing = {2'b00, uses} << period_code;

    always_ff @(posedge clk) begin
      if (start_valid) begin
        ts_q <= start_ts[i];
        repeat_phase_q <= start_phase[i];
      end else if (advance) begin
        ts_q <= ts_q + TS_BITS'(ts_step);
        repeat_phase_q <= 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (enter) begin
        slack_q <= 5'(SLACK_MAX);
      end else if (active_q) begin
        slack_q <= slack_q - 5'd1 + (advance ? spacing : 5'd0);
      end
    end

    assign slack[i] = slack_q[SLACK_BITS-1:0];
    assign ts_low[i] = ts_q[7:0];

    // A grant moves ts_q on by ts_step at the end of the selection tick, and
    // starts come in phase 0 alone, so the fetched sample is one step back
    // throughout the next phase-0 cycle.
    assign fetched_ts_low[i] = ts_q[7:0] - 8'(ts_step);
  end

endmodule
