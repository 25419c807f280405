// Ingress port that parses bursts, numbers samples and holds them until their bank comes round.
module xc_ingress_aligner
  import xc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // INGRESS PORT
  input  logic               ig_valid,
  output logic               ig_ready,
  input  logic               ig_first,
  input  logic               ig_last,
  input  logic [31:0]        ig_data,

  // TIME BASE
  input  logic [2:0]         slot,
  input  logic               write_gen,

  // FLOW TABLE
  input  logic [NUM_FLOWS-1:0]        flow_started,
  input  logic [NUM_FLOWS-1:0][7:0]   flow_high_water_low,
  input  logic [NUM_FLOWS-1:0]        new_run,        // flows whose pending writes are dropped
  input  logic               evt_taken,      // this port's event takes effect in this cycle

  // EVENTS TO THE FLOW TABLE
  output logic               evt_valid,
  output logic               evt_header,     // 0 for an end event
  output logic [3:0]         evt_flow,
  output logic [TS_BITS-1:0] evt_ts,

  // WRITE OFFER FOR BANK (PORT + slot) mod 8
  output logic               wr_valid,
  output logic [3:0]         wr_flow,
  output logic [RING_BITS-1:0] wr_ts,
  output logic [31:0]        wr_data,
  output logic               wr_gen,
  output logic               wr_own,         // write of its flow's current run

  // CONFIGURATION BEATS, PORT 0 ONLY
  output logic               cfg_valid,
  output logic               cfg_first,
  output logic               cfg_last,
  output logic [31:0]        cfg_data,

  output logic               malformed_pulse
);

  localparam int DEPTH = 6;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam logic [2:0] PORT_BANK = 3'(PORT);

  logic                            burst_open_q;
  logic                            config_q;
  logic [3:0]                      flow_q;
  logic [TS_BITS-1:0]              next_ts_q;
  logic                            evt_valid_q;
  logic                            evt_header_q;
  logic                            malformed_q;
  logic                            run_own_q;

  logic [DEPTH-1:0]                entry_valid_q;
  logic [DEPTH-1:0][2:0]           entry_slot_q;   // slot that gives this port the entry's bank
  logic [DEPTH-1:0][3:0]           entry_flow_q;
  logic [DEPTH-1:0][RING_BITS-1:0] entry_ts_q;      // low bits of the timestamp
  logic [DEPTH-1:0][31:0]          entry_data_q;
  logic [DEPTH-1:0]                entry_gen_q;
  logic [DEPTH-1:0]                entry_own_q;    // write of its flow's current run
  logic [PAIRS-1:0]                pair_older_q;   // lower entry of the pair came first

  logic                            store_full;
  logic                            accept;
  logic                            header_beat;
  logic                            sample_beat;
  logic                            header_ok;
  logic                            header_config;
  logic                            sample_in_burst;
  logic                            sample_to_store;
  logic                            malformed;
  logic                            header_event;
  logic                            run_own;
  logic [TS_BITS-1:0]              next_ts_plus_one;
  logic [2:0]                      entry_slot;
  logic [DEPTH-1:0]                alloc;
  logic [DEPTH-1:0][DEPTH-1:0]     earlier;        // earlier[i][j]: entry j came before entry i
  logic [DEPTH-1:0]                match;
  logic [DEPTH-1:0]                pick;
  logic [DEPTH-1:0]                second_match;
  logic [DEPTH-1:0]                second_pick;
  logic [3:0]                      first_flow;
  logic [7:0]                      first_ts;
  logic [3:0]                      second_flow;
  logic [7:0]                      second_ts;
  logic                            first_own;
  logic                            second_own;
  logic [7:0]                      first_lead;
  logic [7:0]                      second_lead;
  logic                            first_held;
  logic                            second_held;
  logic [DEPTH-1:0]                sent;
  logic [DEPTH-1:0]                dropped;

  // BEAT DECODE
  assign store_full = &entry_valid_q;
  assign ig_ready = rst_n & ~store_full;
  assign accept = ig_valid & ig_ready;
  assign header_beat = accept & ig_first;
  assign sample_beat = accept & ~ig_first;
  assign header_ok = header_beat & ~ig_last;
  assign header_config = (PORT == 0) && (ig_data[31:28] == 4'(CONFIG_FLOW));
  assign sample_in_burst = sample_beat & burst_open_q;
  assign sample_to_store = sample_in_burst & ~config_q;

  // A header always closes the open burst, so a header with last set also
  // leaves the port outside any burst.
  assign malformed = (header_beat & (ig_last | burst_open_q)) | (sample_beat & ~burst_open_q);

  assign next_ts_plus_one = next_ts_q + 1'b1;
  assign entry_slot = next_ts_q[2:0] + flow_q[2:0] - PORT_BANK;

  // BURST STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open_q <= 1'b0;
      evt_valid_q <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      if (header_beat) begin
        burst_open_q <= ~ig_last;
      end else if (sample_in_burst && ig_last) begin
        burst_open_q <= 1'b0;
      end
      evt_valid_q <= (header_ok & ~header_config) | (sample_to_store & ig_last & run_own);
      malformed_q <= malformed;
    end
  end

  // RUN OWNERSHIP
  // The samples of a burst belong to their flow's current run from the cycle
  // in which the burst's header event takes effect, and stop belonging to it
  // when another port starts a new run of the flow. A burst whose header
  // event does not take effect belongs to no run. The writes of such a burst
  // are never held and do not move the flow's high water, and its end does
  // not move the flow's next timestamp.
  assign header_event = evt_valid_q & evt_header_q;
  assign run_own = header_event ? evt_taken : (run_own_q & ~new_run[flow_q]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_own_q <= 1'b0;
    end else begin
      run_own_q <= run_own;
    end
  end

  // The event's flow and timestamp are the burst registers themselves. A
  // header loads them, and the last sample of a burst leaves next_ts_q one
  // past its own timestamp.
  always_ff @(posedge clk) begin
    evt_header_q <= ig_first;
    if (header_ok) begin
      flow_q <= ig_data[31:28];
      next_ts_q <= ig_data[TS_BITS-1:0];
    end else if (sample_to_store) begin
      next_ts_q <= next_ts_plus_one;
    end
  end

  assign evt_valid = evt_valid_q;
  assign evt_header = evt_header_q;
  assign evt_flow = flow_q;
  assign evt_ts = next_ts_q;
  assign malformed_pulse = malformed_q;

  // CONFIGURATION PACKETS
  if (PORT == 0) begin : g_config
    logic        cfg_valid_q;
    logic        cfg_first_q;
    logic        cfg_last_q;
    logic [31:0] cfg_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        config_q <= 1'b0;
        cfg_valid_q <= 1'b0;
      end else begin
        if (header_ok) begin
          config_q <= header_config;
        end
        cfg_valid_q <= (header_ok & header_config) | (sample_in_burst & config_q);
      end
    end

    always_ff @(posedge clk) begin
      cfg_first_q <= ig_first;
      cfg_last_q <= ig_last;
      cfg_data_q <= ig_data;
    end

    assign cfg_valid = cfg_valid_q;
    assign cfg_first = cfg_first_q;
    assign cfg_last = cfg_last_q;
    assign cfg_data = cfg_data_q;
  end else begin : g_no_config
    assign config_q = 1'b0;
    assign cfg_valid = 1'b0;
    assign cfg_first = 1'b0;
    assign cfg_last = 1'b0;
    assign cfg_data = '0;
  end

  // AGE ORDER
  // One bit per pair of entries. A new entry is younger than every other,
  // whatever their valid bits, so the bits need no reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign earlier[i][i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_pair
      localparam int PAIR = i * DEPTH - i * (i + 1) / 2 + j - i - 1;

      assign earlier[j][i] = pair_older_q[PAIR];
      assign earlier[i][j] = ~pair_older_q[PAIR];

      always_ff @(posedge clk) begin
        if (alloc[j]) begin
          pair_older_q[PAIR] <= 1'b1;
        end else if (alloc[i]) begin
          pair_older_q[PAIR] <= 1'b0;
        end
      end
    end
  end

  // ALLOCATION
  // A new sample takes the lowest entry that was free at the start of the cycle.
  always_comb begin
    logic seen_free;
    seen_free = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      alloc[i] = sample_to_store & ~entry_valid_q[i] & ~seen_free;
      seen_free = seen_free | ~entry_valid_q[i];
    end
  end

  // OLDEST TWO ENTRIES FOR THIS SLOT
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = entry_valid_q[i] & (entry_slot_q[i] == slot);
    end
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = match[i] & ~|(match & earlier[i]);
    end
    second_match = match & ~pick;
    for (int i = 0; i < DEPTH; i++) begin
      second_pick[i] = second_match[i] & ~|(second_match & earlier[i]);
    end
  end

  always_comb begin
    first_flow = '0;
    first_ts = '0;
    second_flow = '0;
    second_ts = '0;
    first_own = 1'b0;
    second_own = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_own = first_own | (entry_own_q[i] & pick[i]);
      second_own = second_own | (entry_own_q[i] & second_pick[i]);
      first_flow = first_flow | (entry_flow_q[i] & {4{pick[i]}});
      first_ts = first_ts | (entry_ts_q[i] & {8{pick[i]}});
      second_flow = second_flow | (entry_flow_q[i] & {4{second_pick[i]}});
      second_ts = second_ts | (entry_ts_q[i] & {8{second_pick[i]}});
    end
  end

  // WRITE LEAD
  // A write of its flow's current run more than WRITE_LEAD past the flow's
  // high water waits for its bank to come round again, so completions stay
  // inside the flow table's mask and writes in flight stay clear of the rows
  // that reads may use. The next oldest write for the bank goes in its place
  // unless it is held too, so a flow held back does not hold up the others.
  // The low eight bits decide, which is exact for writes from 95 behind to
  // 160 past the high water. A write that belongs to no run is never held,
  // since its flow's high water need never reach it.
  assign first_lead = flow_high_water_low[first_flow] + 8'(WRITE_LEAD) - first_ts;
  assign second_lead = flow_high_water_low[second_flow] + 8'(WRITE_LEAD) - second_ts;
  assign first_held = flow_started[first_flow] & first_own & (first_lead > 8'd127);
  assign second_held = flow_started[second_flow] & second_own & (second_lead > 8'd127);
  assign sent = first_held ? (second_pick & {DEPTH{~second_held}}) : pick;

  always_comb begin
    wr_valid = |sent;
    wr_flow = '0;
    wr_ts = '0;
    wr_data = '0;
    wr_gen = 1'b0;
    wr_own = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      wr_flow = wr_flow | (entry_flow_q[i] & {4{sent[i]}});
      wr_ts = wr_ts | (entry_ts_q[i] & {RING_BITS{sent[i]}});
      wr_data = wr_data | (entry_data_q[i] & {32{sent[i]}});
      wr_gen = wr_gen | (entry_gen_q[i] & sent[i]);
      wr_own = wr_own | (entry_own_q[i] & sent[i]);
    end
  end

  // A new run of a flow drops its writes that are still pending, and keeps a
  // sample taken in this cycle, which belongs to the new run.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      dropped[i] = new_run[entry_flow_q[i]];
    end
  end

  // PENDING STORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~sent & ~dropped) | alloc;
      assert (!(sample_to_store && store_full))
        else $error("port %0d: pending store overflow", PORT);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc[i]) begin
        entry_slot_q[i] <= entry_slot;
        entry_flow_q[i] <= flow_q;
        entry_ts_q[i] <= next_ts_q[RING_BITS-1:0];
        entry_data_q[i] <= ig_data;
        entry_gen_q[i] <= write_gen;
        entry_own_q[i] <= run_own;
      end
    end
  end

endmodule
