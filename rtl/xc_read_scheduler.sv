// Read scheduler: fetch state of the 16 terms, bank selection and the two-cycle frames of bank reads.
module xc_read_scheduler
  import xc_pkg::*;
#(
  parameter int READ_AHEAD_DEPTH = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Time base
  input  logic                                    phase,
  input  logic [31:0]                             tick_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                    time_valid,     // reaches the terms through running
  input  logic                                    time_restart,   // reaches the terms through start_valid
  /* verilator lint_on UNUSEDSIGNAL */

  // Output sequencers
  input  logic [NUM_OUTPUTS-1:0]                  start_valid,
  input  logic [NUM_OUTPUTS-1:0][31:0]            start_due,
  input  logic [NUM_OUTPUTS-1:0][1:0][TS_BITS-1:0] start_ts,
  input  logic [NUM_OUTPUTS-1:0][1:0][1:0]        start_phase,
  input  logic [NUM_OUTPUTS-1:0]                  running,
  input  logic [NUM_OUTPUTS-1:0]                  read_gen,

  // Configuration
  input  logic [NUM_OUTPUTS-1:0][1:0]             term_enable,
  input  logic [NUM_OUTPUTS-1:0][1:0][3:0]        term_flow,
  input  logic [NUM_OUTPUTS-1:0][1:0][2:0]        term_ratio,
  input  logic [NUM_OUTPUTS-1:0][1:0]             out_period_code,

  // Flow table
  input  logic [NUM_FLOWS-1:0]                    flow_started,
  input  logic [NUM_FLOWS-1:0][TS_BITS-1:0]       flow_high_water,
  input  logic [NUM_FLOWS-1:0][7:0]               flow_run_length,

  // Ring banks and read crossbar
  output logic [NUM_BANKS-1:0]                    gnt_valid,
  output logic [NUM_BANKS-1:0][8:0]               gnt_row,
  output logic [NUM_BANKS-1:0][2:0]               gnt_output,
  output logic [NUM_BANKS-1:0]                    gnt_term,
  output logic [NUM_BANKS-1:0][7:0]               gnt_tag,
  output logic [NUM_BANKS-1:0]                    gnt_gen,

  // Counters
  output logic [NUM_TERMS-1:0]                    late_pulse,
  output logic [NUM_TERMS-1:0]                    expired_pulse,
  output logic [3:0]                              read_grants
);

  localparam int WINDOW = 4 + READ_AHEAD_DEPTH / 2;
  localparam int SLACK_BITS = $clog2(WINDOW - LEAD_MIN + 1);
  localparam int NUM_PAIRS = NUM_OUTPUTS * (NUM_OUTPUTS - 1) / 2;

  // TERMS
  logic [31:0]                           entry_tick;
  logic [NUM_TERMS-1:0][3:0]             flow;
  logic [NUM_TERMS-1:0]                  request;
  logic [NUM_TERMS-1:0]                  last_call;
  logic [NUM_TERMS-1:0]                  expired;
  logic [NUM_TERMS-1:0][SLACK_BITS-1:0]  slack;
  logic [NUM_TERMS-1:0][7:0]             ts_low;
  logic [NUM_TERMS-1:0][7:0]             fetched_ts_low;
  logic [NUM_TERMS-1:0]                  grant;

  assign entry_tick = tick_count + 32'(WINDOW + 1);
  assign flow = term_flow;

  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    xc_sched_output #(
      .WINDOW (WINDOW)
    ) u_output (
      .clk             (clk),
      .rst_n           (rst_n),
      .phase           (phase),
      .entry_tick      (entry_tick),
      .start_valid     (start_valid[o]),
      .start_due       (start_due[o]),
      .start_ts        (start_ts[o]),
      .start_phase     (start_phase[o]),
      .running         (running[o]),
      .term_enable     (term_enable[o]),
      .term_flow       (term_flow[o]),
      .term_ratio      (term_ratio[o]),
      .period_code     (out_period_code[o]),
      .flow_started    (flow_started),
      .flow_high_water (flow_high_water),
      .flow_run_length (flow_run_length),
      .grant           (grant[2*o +: 2]),
      .request_q       (request[2*o +: 2]),
      .last_call_q     (last_call[2*o +: 2]),
      .expired_q       (expired[2*o +: 2]),
      .slack           (slack[2*o +: 2]),
      .ts_low          (ts_low[2*o +: 2]),
      .fetched_ts_low  (fetched_ts_low[2*o +: 2])
    );
  end

  // BANK SELECTION
  logic [NUM_TERMS-1:0][2:0] bank;
  logic [NUM_PAIRS-1:0]      link_same;
  logic [NUM_PAIRS-1:0]      link_flip;

  for (genvar j = 0; j < NUM_TERMS; j++) begin : g_bank
    assign bank[j] = ts_low[j][2:0] + flow[j][2:0];
  end

  xc_sched_arbiter #(
    .SLACK_BITS (SLACK_BITS)
  ) u_arbiter (
    .rotation  (tick_count[3:0]),
    .request   (request),
    .slack     (slack),
    .bank      (bank),
    .grant     (grant),
    .link_same (link_same),
    .link_flip (link_flip)
  );

  // DROPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_pulse <= '0;
      expired_pulse <= '0;
    end else begin
      late_pulse <= last_call & ~grant & ~expired;
      expired_pulse <= last_call & ~grant & expired;
    end
  end

  // FRAMES
  xc_sched_frame u_frame (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .grant          (grant),
    .link_same      (link_same),
    .link_flip      (link_flip),
    .read_gen       (read_gen),
    .fetched_ts_low (fetched_ts_low),
    .flow           (flow),
    .gnt_valid      (gnt_valid),
    .gnt_row        (gnt_row),
    .gnt_output     (gnt_output),
    .gnt_term       (gnt_term),
    .gnt_tag        (gnt_tag),
    .gnt_gen        (gnt_gen),
    .read_grants    (read_grants)
  );

endmodule
