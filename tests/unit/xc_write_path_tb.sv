`timescale 1ns/1ps
module xc_write_path_tb;
  import xc_pkg::*;

  localparam int CYCLES_PER_PHASE = 6000;

  // The bench keeps its own copies of these limits, so that a wrong value in the package fails
  localparam int STORE_DEPTH = 6;
  localparam int WRITE_LEAD_MAX = 32;
  localparam int HIGH_WATER_STEP = 2;
  localparam int RUN_LIMIT = 208;
  localparam int DISCARD_CYCLES = 2;

  logic clk = 1'b0;
  logic rst_n;
  logic [2:0] slot;
  logic write_gen;
  logic time_restart;

  logic [NUM_PORTS-1:0]              ig_valid;
  logic [NUM_PORTS-1:0]              ig_ready;
  logic [NUM_PORTS-1:0]              ig_first;
  logic [NUM_PORTS-1:0]              ig_last;
  logic [NUM_PORTS-1:0][31:0]        ig_data;

  logic [NUM_PORTS-1:0]              evt_valid;
  logic [NUM_PORTS-1:0]              evt_header;
  logic [NUM_PORTS-1:0][3:0]         evt_flow;
  logic [NUM_PORTS-1:0][TS_BITS-1:0] evt_ts;
  logic [NUM_PORTS-1:0]              evt_taken;
  logic [NUM_PORTS-1:0]              port_wr_valid;
  logic [NUM_PORTS-1:0][3:0]         port_wr_flow;
  logic [NUM_PORTS-1:0][RING_BITS-1:0] port_wr_ts;
  logic [NUM_PORTS-1:0][31:0]        port_wr_data;
  logic [NUM_PORTS-1:0]              port_wr_gen;
  logic [NUM_PORTS-1:0]              port_wr_own;
  logic [NUM_PORTS-1:0]              cfg_valid;
  logic [NUM_PORTS-1:0]              cfg_first;
  logic [NUM_PORTS-1:0]              cfg_last;
  logic [NUM_PORTS-1:0][31:0]        cfg_data;
  logic [NUM_PORTS-1:0]              malformed_pulse;

  logic [NUM_BANKS-1:0]              bank_wr_valid;
  logic [NUM_BANKS-1:0][3:0]         bank_wr_flow;
  logic [NUM_BANKS-1:0][RING_BITS-1:0] bank_wr_ts;
  logic [NUM_BANKS-1:0][31:0]        bank_wr_data;
  logic [NUM_BANKS-1:0]              bank_wr_gen;
  logic [NUM_BANKS-1:0]              bank_wr_own;
  logic [NUM_BANKS-1:0]              gnt_valid;
  logic [NUM_BANKS-1:0][8:0]         gnt_row;
  logic [NUM_BANKS-1:0][31:0]        capture_q;
  logic [NUM_BANKS-1:0]              comp_valid;
  logic [NUM_BANKS-1:0][3:0]         comp_flow;
  logic [NUM_BANKS-1:0][RING_BITS-1:0] comp_ts;
  logic [NUM_BANKS-1:0]              comp_gen;

  logic [NUM_FLOWS-1:0]              flow_started;
  logic [NUM_FLOWS-1:0][TS_BITS-1:0] flow_high_water;
  logic [NUM_FLOWS-1:0][7:0]         flow_run_length;
  logic [NUM_FLOWS-1:0][7:0]         flow_high_water_low;
  logic [NUM_FLOWS-1:0]              new_run_flows;
  logic [4:0][NUM_FLOWS-1:0]         new_run_history;

  // DESIGN
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    xc_ingress_aligner #(.PORT(p)) u_aligner (
      .clk             (clk),
      .rst_n           (rst_n),
      .ig_valid        (ig_valid[p]),
      .ig_ready        (ig_ready[p]),
      .ig_first        (ig_first[p]),
      .ig_last         (ig_last[p]),
      .ig_data         (ig_data[p]),
      .slot            (slot),
      .write_gen       (write_gen),
      .flow_started        (flow_started),
      .flow_high_water_low (flow_high_water_low),
      .new_run             (new_run_flows),
      .evt_taken           (evt_taken[p]),
      .evt_valid       (evt_valid[p]),
      .evt_header      (evt_header[p]),
      .evt_flow        (evt_flow[p]),
      .evt_ts          (evt_ts[p]),
      .wr_valid        (port_wr_valid[p]),
      .wr_flow         (port_wr_flow[p]),
      .wr_ts           (port_wr_ts[p]),
      .wr_data         (port_wr_data[p]),
      .wr_gen          (port_wr_gen[p]),
      .wr_own          (port_wr_own[p]),
      .cfg_valid       (cfg_valid[p]),
      .cfg_first       (cfg_first[p]),
      .cfg_last        (cfg_last[p]),
      .cfg_data        (cfg_data[p]),
      .malformed_pulse (malformed_pulse[p])
    );
  end

  xc_write_rotation u_rotation (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot          (slot),
    .port_wr_valid (port_wr_valid),
    .port_wr_flow  (port_wr_flow),
    .port_wr_ts    (port_wr_ts),
    .port_wr_data  (port_wr_data),
    .port_wr_gen   (port_wr_gen),
    .port_wr_own   (port_wr_own),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_flow  (bank_wr_flow),
    .bank_wr_ts    (bank_wr_ts),
    .bank_wr_data  (bank_wr_data),
    .bank_wr_gen   (bank_wr_gen),
    .bank_wr_own   (bank_wr_own)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    xc_ring_bank u_ring_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .wr_valid   (bank_wr_valid[b]),
      .wr_flow    (bank_wr_flow[b]),
      .wr_ts      (bank_wr_ts[b]),
      .wr_data    (bank_wr_data[b]),
      .wr_gen     (bank_wr_gen[b]),
      .wr_own     (bank_wr_own[b]),
      .gnt_valid  (gnt_valid[b]),
      .gnt_row    (gnt_row[b]),
      .capture_q  (capture_q[b]),
      .comp_valid (comp_valid[b]),
      .comp_flow  (comp_flow[b]),
      .comp_ts    (comp_ts[b]),
      .comp_gen   (comp_gen[b])
    );
  end

  xc_flow_table u_flow_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .time_restart    (time_restart),
    .write_gen       (write_gen),
    .evt_valid       (evt_valid),
    .evt_header      (evt_header),
    .evt_flow        (evt_flow),
    .evt_ts          (evt_ts),
    .evt_taken       (evt_taken),
    .comp_valid      (comp_valid),
    .comp_flow       (comp_flow),
    .comp_ts         (comp_ts),
    .comp_gen        (comp_gen),
    .flow_started    (flow_started),
    .flow_high_water (flow_high_water),
    .flow_run_length (flow_run_length),
    .new_run_flows   (new_run_flows),
    .new_run_history (new_run_history)
  );

  for (genvar f = 0; f < NUM_FLOWS; f++) begin : g_high_water_low
    assign flow_high_water_low[f] = flow_high_water[f][7:0];
  end

  // MODEL STATE
  typedef struct {
    logic [3:0]         flow;
    logic [TS_BITS-1:0] ts;
    logic [31:0]        data;
    logic               gen;
    logic               own;      // write of its flow's current run
  } entry_t;

  typedef struct {
    logic               valid;
    logic               header;
    logic [3:0]         flow;
    logic [TS_BITS-1:0] ts;
  } event_t;

  typedef struct {
    logic               valid;
    logic [3:0]         flow;
    logic [TS_BITS-1:0] ts;
    logic               gen;
    logic               own;      // write of its flow's run
  } completion_t;

  entry_t      store [NUM_PORTS][$];
  logic        burst_open [NUM_PORTS];
  logic        burst_own [NUM_PORTS];        // the burst belongs to its flow's current run
  logic        config_open;
  logic [3:0]  burst_flow [NUM_PORTS];
  logic [TS_BITS-1:0] burst_ts [NUM_PORTS];
  event_t      expect_event [NUM_PORTS];
  logic        expect_malformed [NUM_PORTS];
  logic        expect_cfg_valid;
  logic        expect_cfg_first;
  logic        expect_cfg_last;
  logic [31:0] expect_cfg_data;

  completion_t comp_pipe [3][NUM_BANKS];     // [0]: offered this cycle

  logic               ft_started [NUM_FLOWS];
  logic [TS_BITS-1:0] ft_next_ts [NUM_FLOWS];
  logic               ft_ended [NUM_FLOWS];    // the run's last burst sent its end event
  logic [TS_BITS-1:0] ft_high_water [NUM_FLOWS];
  int                 ft_run_length [NUM_FLOWS];
  logic [WRITE_LEAD_MAX-1:0] ft_mask [NUM_FLOWS];
  logic [NUM_FLOWS-1:0] ft_history [5];      // [k]: new runs k + 1 cycles ago

  logic [31:0] memory [NUM_BANKS][512];
  logic        memory_known [NUM_BANKS][512];
  logic        read_expect_valid [3][NUM_BANKS];
  logic [31:0] read_expect_data [3][NUM_BANKS];

  int errors = 0;
  int checks = 0;
  int accepted_samples = 0;
  int advances = 0;
  int new_runs = 0;
  int reads_checked = 0;
  int malformed_seen = 0;
  int cfg_seen = 0;
  int stale_rejected = 0;
  int saturated = 0;
  int event_clashes = 0;
  int comp_clashes = 0;
  int multi_advances = 0;
  int wraps = 0;
  int full_masks = 0;
  int limited_advances = 0;
  int reached_headers = 0;
  int unended_headers = 0;
  int second_writes = 0;
  int both_held = 0;
  int held_writes = 0;
  int dropped_entries = 0;
  int discarded_completions = 0;
  int discarded_in_window = 0;
  int full_stores = 0;
  int lost_headers = 0;
  int taken_bursts = 0;
  int orphan_samples = 0;
  int orphan_writes = 0;
  int orphan_far_writes = 0;
  int orphan_ends = 0;
  int orphan_completions = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR at %0t: %s", $time, what);
  endtask

  task automatic model_reset();
    for (int p = 0; p < NUM_PORTS; p++) begin
      store[p].delete();
      burst_open[p] = 1'b0;
      burst_own[p] = 1'b0;
      burst_flow[p] = '0;
      expect_event[p].valid = 1'b0;
      expect_malformed[p] = 1'b0;
    end
    config_open = 1'b0;
    expect_cfg_valid = 1'b0;
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        comp_pipe[s][b].valid = 1'b0;
      end
    end
    for (int f = 0; f < NUM_FLOWS; f++) begin
      ft_started[f] = 1'b0;
    end
    for (int k = 0; k < 5; k++) ft_history[k] = '0;
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_expect_valid[s][b] = 1'b0;
      end
    end
    // Writes in flight at the reset edge may or may not land.
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < 512; r++) begin
        memory_known[b][r] = 1'b0;
      end
    end
  endtask

  // WRITE LEAD
  function automatic logic held(entry_t entry);
    logic [7:0] lead;
    lead = ft_high_water[entry.flow][7:0] + 8'(WRITE_LEAD_MAX) - entry.ts[7:0];
    return ft_started[entry.flow] && entry.own && lead >= 8'd128;
  endfunction

  // The same lead, whether or not the write belongs to the run
  function automatic logic far(entry_t entry);
    logic [7:0] lead;
    lead = ft_high_water[entry.flow][7:0] + 8'(WRITE_LEAD_MAX) - entry.ts[7:0];
    return ft_started[entry.flow] && lead >= 8'd128;
  endfunction

  // FLOW TABLE MODEL
  function automatic logic recent_run(int f);
    for (int k = 0; k < DISCARD_CYCLES; k++) begin
      if (ft_history[k][f]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic flow_table_step(input event_t events [NUM_PORTS], input completion_t comps [NUM_BANKS],
                                 input logic restart, input logic gen, output logic [NUM_FLOWS-1:0] fresh);
    event_t chosen [NUM_FLOWS];
    fresh = '0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      chosen[f].valid = 1'b0;
    end
    if (restart) begin
      for (int f = 0; f < NUM_FLOWS; f++) ft_started[f] = 1'b0;
      return;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (events[p].valid) begin
        if (chosen[events[p].flow].valid) event_clashes++;
        chosen[events[p].flow] = events[p];
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = b + 1; c < NUM_BANKS; c++) begin
        if (comps[b].valid && comps[c].valid && comps[b].flow == comps[c].flow) comp_clashes++;
      end
    end
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (!chosen[f].valid) continue;
      if (chosen[f].header) begin
        logic [TS_BITS-1:0] reached;
        reached = ft_high_water[f] - chosen[f].ts;

        // A header at next_ts continues the run only once the run's last burst has sent its
        // end event. One while a burst of the run is open, on any port, or after a burst that
        // a header cut short starts a new run.
        if (!ft_started[f] || chosen[f].ts != ft_next_ts[f] || !ft_ended[f]) begin
          if (ft_started[f] && chosen[f].ts == ft_next_ts[f]) begin
            if (reached[TS_BITS-1]) unended_headers++;
            else reached_headers++;
          end
          ft_started[f] = 1'b1;
          ft_high_water[f] = chosen[f].ts - 1;
          ft_run_length[f] = 0;
          ft_mask[f] = '0;
          ft_next_ts[f] = chosen[f].ts;
          fresh[f] = 1'b1;
          new_runs++;
        end
        ft_ended[f] = 1'b0;
      end else begin
        ft_next_ts[f] = chosen[f].ts;
        ft_ended[f] = 1'b1;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [RING_BITS-1:0] distance;
      int f;
      if (!comps[b].valid) continue;
      f = comps[b].flow;
      // A write that belongs to no run does not reach the flow table
      if (!comps[b].own) begin
        orphan_completions++;
        continue;
      end
      if (fresh[f] || !ft_started[f] || comps[b].gen != gen) continue;
      // A completion carries the low eight bits of its timestamp
      distance = comps[b].ts[RING_BITS-1:0] - ft_high_water[f][RING_BITS-1:0] - 1'b1;

      // Writes sent up to a new run complete in the cycles after it
      if (recent_run(f)) begin
        discarded_completions++;
        if (distance < WRITE_LEAD_MAX) discarded_in_window++;
        continue;
      end

      if (distance < WRITE_LEAD_MAX) begin
        ft_mask[f][distance] = 1'b1;
      end else begin
        stale_rejected++;
      end
    end
    for (int f = 0; f < NUM_FLOWS; f++) begin
      int step;
      if (!ft_started[f] || fresh[f]) continue;
      if (&ft_mask[f]) full_masks++;
      step = 0;
      while (ft_mask[f][0] && step < HIGH_WATER_STEP) begin
        ft_mask[f] = ft_mask[f] >> 1;
        ft_high_water[f] = ft_high_water[f] + 1;
        if (ft_high_water[f] == 0) wraps++;
        if (ft_run_length[f] < RUN_LIMIT) ft_run_length[f]++;
        else saturated++;
        advances++;
        step++;
      end
      if (step > 1) multi_advances++;
      if (step == HIGH_WATER_STEP && ft_mask[f][0]) limited_advances++;
    end
  endtask

  // STIMULUS
  typedef struct {
    logic        first;
    logic        last;
    logic [31:0] data;
  } beat_t;

  beat_t beats [NUM_PORTS][$];
  logic [TS_BITS-1:0] flow_last_end [NUM_FLOWS];
  int valid_percent = 100;
  int share_percent = 10;
  int odd_percent = 5;
  int restart_permille = 2;
  int continue_percent = 70;
  int max_length = 24;
  int crowd_flows = 0;
  logic [NUM_PORTS-1:0] auto_plan = '1;

  function automatic logic [3:0] pick_flow(int p);
    if (crowd_flows > 0) return 4'(1 + $urandom_range(crowd_flows - 1));
    if ($urandom_range(99) < share_percent) return 4'($urandom_range(15));
    return 4'(p + 8 * $urandom_range(1));
  endfunction

  task automatic plan_episode(int p);
    int kind = $urandom_range(99);
    if (p == 0 && kind < 10) begin
      int length = $urandom_range(4, 1);
      beats[p].push_back('{1'b1, 1'b0, {4'hf, 12'($urandom), 16'($urandom)}});
      for (int i = 0; i < length; i++) begin
        beats[p].push_back('{1'b0, i == length - 1, $urandom});
      end
    end else if (kind < 10 + odd_percent) begin
      beats[p].push_back('{1'b1, 1'b1, {pick_flow(p), 28'($urandom)}});
    end else if (kind < 10 + 2 * odd_percent) begin
      beats[p].push_back('{1'b0, $urandom_range(1) == 1, $urandom});
    end else begin
      logic [3:0] flow = pick_flow(p);
      logic [TS_BITS-1:0] ts;
      int length = $urandom_range(max_length, 1);
      int cut = ($urandom_range(99) < odd_percent) ? $urandom_range(length) : length + 1;
      int style = $urandom_range(99);
      if (style < continue_percent) ts = flow_last_end[flow];
      else if (style < continue_percent + 15) ts = flow_last_end[flow] + 28'($urandom_range(40)) - 28'd20;
      else if (style < 95) ts = 28'($urandom);
      else ts = 28'hfffffff - 28'($urandom_range(30));
      if (p == 0 && flow == 4'hf) flow = 4'he;
      beats[p].push_back('{1'b1, 1'b0, {flow, ts}});
      for (int i = 0; i < length && i < cut; i++) begin
        beats[p].push_back('{1'b0, i == length - 1, $urandom});
      end
      if (cut > length) flow_last_end[flow] = ts + 28'(length);
    end
  endtask

  // CLOCK AND TIME BASE
  always #5 clk = ~clk;

  logic [2:0] slot_q;
  logic       gen_q;
  assign slot = slot_q;
  assign write_gen = gen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 3'd0;
      gen_q <= 1'b0;
    end else begin
      slot_q <= slot_q + 3'd1;
      if (time_restart) gen_q <= ~gen_q;
    end
  end

  // CHECK AND MODEL, ONE CYCLE AT EVERY EDGE
  always @(posedge clk) begin
    event_t      now_events [NUM_PORTS];
    completion_t now_comps [NUM_BANKS];
    logic [31:0] offer_data [NUM_BANKS];
    logic [NUM_FLOWS-1:0] fresh;

    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (ig_ready[p] !== 1'b0) fail($sformatf("port %0d ready in reset", p));
      end
      model_reset();
    end else begin
      // Outputs of this cycle
      for (int p = 0; p < NUM_PORTS; p++) begin
        checks++;
        if (ig_ready[p] !== (store[p].size() < STORE_DEPTH)) fail($sformatf("port %0d ready %b, store %0d", p, ig_ready[p], store[p].size()));
        if (store[p].size() == STORE_DEPTH) full_stores++;
        if (evt_valid[p] !== expect_event[p].valid) fail($sformatf("port %0d event valid %b", p, evt_valid[p]));
        else if (evt_valid[p] && (evt_header[p] !== expect_event[p].header || evt_flow[p] !== expect_event[p].flow || evt_ts[p] !== expect_event[p].ts))
          fail($sformatf("port %0d event %b %h %h, expected %b %h %h", p, evt_header[p], evt_flow[p], evt_ts[p],
                         expect_event[p].header, expect_event[p].flow, expect_event[p].ts));
        if (malformed_pulse[p] !== expect_malformed[p]) fail($sformatf("port %0d malformed %b", p, malformed_pulse[p]));
        if (malformed_pulse[p]) malformed_seen++;
      end
      if (cfg_valid[0] !== expect_cfg_valid) fail("configuration valid");
      else if (cfg_valid[0]) begin
        cfg_seen++;
        if (cfg_first[0] !== expect_cfg_first || cfg_last[0] !== expect_cfg_last || cfg_data[0] !== expect_cfg_data)
          fail("configuration beat");
      end
      for (int p = 1; p < NUM_PORTS; p++) begin
        if (cfg_valid[p] !== 1'b0) fail("configuration beat outside port 0");
      end
      for (int f = 0; f < NUM_FLOWS; f++) begin
        checks++;
        if (flow_started[f] !== ft_started[f]) fail($sformatf("flow %0d started %b", f, flow_started[f]));
        else if (ft_started[f] && (flow_high_water[f] !== ft_high_water[f] || flow_run_length[f] !== 8'(ft_run_length[f])))
          fail($sformatf("flow %0d high water %h run %0d, expected %h %0d", f, flow_high_water[f], flow_run_length[f],
                         ft_high_water[f], ft_run_length[f]));
      end
      for (int k = 0; k < 5; k++) begin
        if (new_run_history[k] !== ft_history[k]) fail($sformatf("new run history %0d %h, expected %h", k, new_run_history[k], ft_history[k]));
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (read_expect_valid[2][b]) begin
          reads_checked++;
          if (capture_q[b] !== read_expect_data[2][b]) fail($sformatf("bank %0d read %h, expected %h", b, capture_q[b], read_expect_data[2][b]));
        end
      end

      // Write offers of this cycle, from the two oldest pending writes for the port's bank
      for (int b = 0; b < NUM_BANKS; b++) now_comps[b].valid = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        int bank;
        int found;
        int second;
        bank = (p + slot) % 8;
        found = -1;
        second = -1;
        for (int i = 0; i < store[p].size(); i++) begin
          if (((store[p][i].ts + store[p][i].flow) % 8) == bank) begin
            if (found < 0) begin
              found = i;
            end else begin
              second = i;
              break;
            end
          end
        end

        // A held oldest write gives way to the next oldest, unless that one is held too
        if (found >= 0 && held(store[p][found])) begin
          held_writes++;
          found = -1;
          if (second >= 0 && held(store[p][second])) begin
            both_held++;
          end else if (second >= 0) begin
            found = second;
            second_writes++;
          end
        end

        if (port_wr_valid[p] !== (found >= 0)) fail($sformatf("port %0d offer valid %b", p, port_wr_valid[p]));
        if (found >= 0) begin
          entry_t e;
          e = store[p][found];
          if (port_wr_valid[p] && (port_wr_flow[p] !== e.flow || port_wr_ts[p] !== e.ts[RING_BITS-1:0] || port_wr_data[p] !== e.data || port_wr_gen[p] !== e.gen))
            fail($sformatf("port %0d offer %h %h, expected %h %h", p, port_wr_flow[p], port_wr_ts[p], e.flow, e.ts));
          if (port_wr_valid[p] && port_wr_own[p] !== e.own)
            fail($sformatf("port %0d offer of flow %h %h marked %b as a write of its run, expected %b", p, e.flow, e.ts, port_wr_own[p], e.own));
          if (!e.own) orphan_writes++;
          if (!e.own && far(e)) orphan_far_writes++;
          store[p].delete(found);
          now_comps[bank] = '{1'b1, e.flow, e.ts, e.gen, e.own};
          offer_data[bank] = e.data;
        end
      end

      // Reads granted this cycle see every write offered before it
      for (int s = 2; s > 0; s--) begin
        read_expect_valid[s] = read_expect_valid[s-1];
        read_expect_data[s] = read_expect_data[s-1];
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_expect_valid[0][b] = gnt_valid[b] && memory_known[b][gnt_row[b]];
        read_expect_data[0][b] = memory[b][gnt_row[b]];
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (now_comps[b].valid) begin
          logic [8:0] row;
          row = {now_comps[b].flow, now_comps[b].ts[7:3]};
          memory_known[b][row] = 1'b1;
          memory[b][row] = offer_data[b];
        end
      end

      // Flow table: this cycle's events and the completions of writes offered two cycles ago
      for (int p = 0; p < NUM_PORTS; p++) now_events[p] = expect_event[p];
      flow_table_step(now_events, comp_pipe[2], time_restart, write_gen, fresh);
      comp_pipe[2] = comp_pipe[1];
      comp_pipe[1] = now_comps;
      checks++;
      if (new_run_flows !== fresh) fail($sformatf("new runs %h, expected %h", new_run_flows, fresh));
      for (int k = 4; k > 0; k--) ft_history[k] = ft_history[k-1];
      ft_history[0] = fresh;

      // A header event that takes effect gives its burst the flow's run, one beaten by a
      // higher port's event of the same flow leaves it outside every run, and another
      // port's new run of the flow takes the run from it. Time restarts change neither.
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (now_events[p].valid && now_events[p].header) begin
          logic win;
          win = 1'b1;
          for (int q = p + 1; q < NUM_PORTS; q++) begin
            if (now_events[q].valid && now_events[q].flow == now_events[p].flow) win = 1'b0;
          end
          burst_own[p] = win;
          if (win) taken_bursts++;
          else lost_headers++;
        end else if (fresh[burst_flow[p]]) begin
          burst_own[p] = 1'b0;
        end
      end

      // A new run drops its flow's pending writes on every port, but not a sample taken in this cycle
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int i = store[p].size() - 1; i >= 0; i--) begin
          if (fresh[store[p][i].flow]) begin
            store[p].delete(i);
            dropped_entries++;
          end
        end
      end

      // Beats accepted this cycle
      expect_cfg_valid = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        expect_event[p].valid = 1'b0;
        expect_malformed[p] = 1'b0;
        if (!(ig_valid[p] && ig_ready[p])) continue;
        if (ig_first[p]) begin
          expect_malformed[p] = ig_last[p] || burst_open[p];
          burst_open[p] = !ig_last[p];
          if (!ig_last[p]) begin
            burst_flow[p] = ig_data[p][31:28];
            burst_ts[p] = ig_data[p][27:0];
            if (p == 0) config_open = burst_flow[p] == 4'hf;
            if (p == 0 && config_open) begin
              expect_cfg_valid = 1'b1;
              expect_cfg_first = 1'b1;
              expect_cfg_last = 1'b0;
              expect_cfg_data = ig_data[p];
            end else begin
              expect_event[p] = '{1'b1, 1'b1, burst_flow[p], burst_ts[p]};
            end
          end
        end else if (!burst_open[p]) begin
          expect_malformed[p] = 1'b1;
        end else if (p == 0 && config_open) begin
          expect_cfg_valid = 1'b1;
          expect_cfg_first = 1'b0;
          expect_cfg_last = ig_last[p];
          expect_cfg_data = ig_data[p];
          if (ig_last[p]) burst_open[p] = 1'b0;
        end else begin
          store[p].push_back('{burst_flow[p], burst_ts[p], ig_data[p], write_gen, burst_own[p]});
          accepted_samples++;
          if (!burst_own[p]) orphan_samples++;
          burst_ts[p] = burst_ts[p] + 1;
          if (ig_last[p]) begin
            burst_open[p] = 1'b0;
            // The end of a burst outside every run sends no event
            if (burst_own[p]) expect_event[p] = '{1'b1, 1'b0, burst_flow[p], burst_ts[p]};
            else orphan_ends++;
          end
        end
      end
    end
  end

  // DRIVE
  task automatic drive_cycle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (beats[p].size() == 0 && auto_plan[p]) plan_episode(p);
      ig_valid[p] = beats[p].size() > 0 && $urandom_range(99) < valid_percent;
      ig_first[p] = beats[p].size() > 0 && beats[p][0].first;
      ig_last[p] = beats[p].size() > 0 && beats[p][0].last;
      ig_data[p] = beats[p].size() > 0 ? beats[p][0].data : '0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      gnt_valid[b] = $urandom_range(1);
      gnt_row[b] = 9'($urandom);
    end
    time_restart = slot[0] && $urandom_range(999) < restart_permille;
  endtask

  task automatic run_cycles(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (ig_valid[p] && ig_ready[p]) void'(beats[p].pop_front());
      end
      #1;
      drive_cycle();
    end
  endtask

  // Port 1 holds the first sample of a run behind five older writes for the
  // same bank, while port 2 writes the next 35. The written mask fills, the
  // last four are held past the write lead, and high water then climbs two
  // a cycle. The bank is chosen against the slot so that port 2 finishes the
  // 31 before port 1 reaches the first sample.
  task automatic full_mask();
    logic [TS_BITS-1:0] ts;
    int bank;
    int restarts;
    restarts = restart_permille;
    restart_permille = 0;
    auto_plan = '0;
    valid_percent = 100;
    take_beats("write lead");
    run_cycles(50);

    bank = (slot + 3) % 8;
    ts = {25'($urandom), 3'(bank - 5)};
    for (int i = 0; i < 5; i++) begin
      logic [3:0] flow = 4'(9 + i);
      logic [TS_BITS-1:0] other = {25'($urandom), 3'(bank - flow)};
      beats[1].push_back('{1'b1, 1'b0, {flow, other}});
      beats[1].push_back('{1'b0, 1'b1, $urandom});
    end
    beats[1].push_back('{1'b1, 1'b0, {4'd5, ts}});
    beats[1].push_back('{1'b0, 1'b1, $urandom});
    take_beats("write lead");
    run_cycles(1);

    beats[2].push_back('{1'b1, 1'b0, {4'd5, ts + 28'd1}});
    for (int i = 1; i < 36; i++) begin
      beats[2].push_back('{1'b0, i == 35, $urandom});
    end
    run_cycles(120);
    restart_permille = restarts;
    auto_plan = '1;
  endtask

  // The same start with six older writes on port 1, so that the first sample
  // enters a full store and waits five turns of the rotation after port 2
  // starts. Port 2 writes the next 32, the last of them held, and then a
  // sample of flow 13 for the same bank, which goes in its place.
  task automatic held_second();
    logic [TS_BITS-1:0] ts;
    int bank;
    int restarts;
    int first_count;
    first_count = second_writes;
    restarts = restart_permille;
    restart_permille = 0;
    auto_plan = '0;
    valid_percent = 100;
    take_beats("write lead");
    run_cycles(50);

    bank = (slot + 3) % 8;
    ts = {25'($urandom), 3'(bank - 5)};
    for (int i = 0; i < 6; i++) begin
      logic [3:0] flow = (i == 4) ? 4'd15 : 4'(9 + i);
      logic [TS_BITS-1:0] other = {25'($urandom), 3'(bank - flow)};
      beats[1].push_back('{1'b1, 1'b0, {flow, other}});
      beats[1].push_back('{1'b0, 1'b1, $urandom});
    end
    beats[1].push_back('{1'b1, 1'b0, {4'd5, ts}});
    beats[1].push_back('{1'b0, 1'b1, $urandom});
    take_beats("write lead");
    run_cycles(1);

    beats[2].push_back('{1'b1, 1'b0, {4'd5, ts + 28'd1}});
    for (int i = 1; i < 33; i++) begin
      beats[2].push_back('{1'b0, i == 32, $urandom});
    end
    beats[2].push_back('{1'b1, 1'b0, {4'd13, 25'($urandom), 3'(bank - 13)}});
    beats[2].push_back('{1'b0, 1'b1, $urandom});
    run_cycles(120);
    if (second_writes == first_count) fail("no write went in place of a held one in held_second");
    restart_permille = restarts;
    auto_plan = '1;
  endtask

  // Two ports carry one flow at once. Port 5 starts a new run of flow 6, 128
  // above the burst that port 6 has open, and the rest of that burst belongs
  // to no run. Ports 2 and 4 then send headers of flow 10 in one cycle, port
  // 2's 100 above port 4's, and port 4 sends its next header where port 2's
  // burst ended. No write may be left in a store.
  task automatic shared_bursts();
    logic [TS_BITS-1:0] ts;
    int restarts;
    restarts = restart_permille;
    restart_permille = 0;
    auto_plan = '0;
    valid_percent = 100;
    take_beats("shared flows");
    run_cycles(20);

    ts = 28'($urandom);
    beats[6].push_back('{1'b1, 1'b0, {4'd6, ts}});
    for (int i = 0; i < 14; i++) begin
      beats[6].push_back('{1'b0, i == 13, $urandom});
    end
    run_cycles(3);
    beats[5].push_back('{1'b1, 1'b0, {4'd6, ts + 28'd128}});
    beats[5].push_back('{1'b0, 1'b1, $urandom});
    drain_check("a new run on another port");

    ts = 28'($urandom);
    beats[4].push_back('{1'b1, 1'b0, {4'd10, ts}});
    beats[2].push_back('{1'b1, 1'b0, {4'd10, ts + 28'd100}});
    for (int i = 0; i < 5; i++) begin
      beats[2].push_back('{1'b0, i == 4, $urandom});
      if (i < 4) beats[4].push_back('{1'b0, i == 3, $urandom});
    end
    take_beats("a header beaten by a higher port");
    run_cycles(4);
    beats[4].push_back('{1'b1, 1'b0, {4'd10, ts + 28'd105}});
    for (int i = 0; i < 12; i++) begin
      beats[4].push_back('{1'b0, i == 11, $urandom});
    end
    drain_check("a header beaten by a higher port");
    restart_permille = restarts;
    auto_plan = '1;
  endtask

  // Port 4 sends a burst of flow 6 at one sample every 16 cycles while port
  // `other` sends 200 samples of flow 6 from the same timestamp, one a cycle,
  // with its header `lag` cycles after port 4's. Port 4 then sends a burst of
  // flow 3. With lag 2 the other header comes at next_ts while port 4's
  // burst of the run is open, so it starts a new run and port 4's burst
  // leaves the run; with lag 0 from a lower port the other burst belongs to
  // no run. Either way the other port's writes must not carry high water past
  // writes that port 4 holds, or port 4 would take no more beats.
  task automatic second_port(int other, int lag, string phase);
    logic [TS_BITS-1:0] ts;
    int restarts;
    restarts = restart_permille;
    restart_permille = 0;
    auto_plan = '0;
    valid_percent = 100;
    take_beats(phase);
    run_cycles(20);

    ts = 28'($urandom);
    beats[4].push_back('{1'b1, 1'b0, {4'd6, ts}});
    run_cycles(lag);
    beats[other].push_back('{1'b1, 1'b0, {4'd6, ts}});
    for (int i = 0; i < 200; i++) begin
      beats[other].push_back('{1'b0, i == 199, $urandom});
    end
    for (int i = 0; i < 20; i++) begin
      run_cycles(16);
      beats[4].push_back('{1'b0, i == 19, $urandom});
    end
    beats[4].push_back('{1'b1, 1'b0, {4'd3, 28'($urandom)}});
    for (int i = 0; i < 20; i++) begin
      beats[4].push_back('{1'b0, i == 19, $urandom});
    end
    drain_check(phase);
    restart_permille = restarts;
    auto_plan = '1;
  endtask

  // Port 4 runs a burst of flow 7 for 100 samples, a header cuts it, and the
  // burst is sent again from next_ts, which high water has passed. That
  // header must start a new run. As a continuation, its first write would
  // lie 99 behind high water, which the low eight bits of the lead read as
  // 157 past, and be held for good.
  task automatic reached_header();
    logic [TS_BITS-1:0] ts;
    int restarts;
    int first_count;
    first_count = reached_headers;
    restarts = restart_permille;
    restart_permille = 0;
    auto_plan = '0;
    valid_percent = 100;
    take_beats("header at or below high water");
    run_cycles(20);

    ts = 28'($urandom);
    beats[4].push_back('{1'b1, 1'b0, {4'd7, ts}});
    for (int i = 0; i < 100; i++) begin
      beats[4].push_back('{1'b0, 1'b0, $urandom});
    end
    beats[4].push_back('{1'b1, 1'b0, {4'd3, 28'($urandom)}});
    beats[4].push_back('{1'b0, 1'b1, $urandom});
    take_beats("header at or below high water");
    run_cycles(20);

    beats[4].push_back('{1'b1, 1'b0, {4'd7, ts}});
    for (int i = 0; i < 40; i++) begin
      beats[4].push_back('{1'b0, i == 39, $urandom});
    end
    run_cycles(80);
    if (reached_headers == first_count) fail("the resent header of flow 7 started no run");
    restart_permille = restarts;
    auto_plan = '1;
  endtask

  // Runs until every queued beat is taken, failing if a port holds a beat for
  // 1,000 cycles
  task automatic take_beats(string phase);
    int waited;
    waited = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      while (beats[p].size() > 0 && waited < 1000) begin
        run_cycles(1);
        waited++;
      end
    end
    if (waited >= 1000) begin
      fail($sformatf("%s: a port took no beat for 1000 cycles", phase));
      for (int p = 0; p < NUM_PORTS; p++) beats[p].delete();
    end
  endtask

  // With no more beats and no time restart, every write leaves its store: it is sent or a
  // new run drops it. A write still there after 1,000 idle cycles would wait for good.
  task automatic drain_check(string phase);
    int restarts;
    logic [NUM_PORTS-1:0] plan;
    plan = auto_plan;
    restarts = restart_permille;
    restart_permille = 0;
    auto_plan = '0;
    take_beats(phase);
    run_cycles(1000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      checks++;
      if (store[p].size() != 0) fail($sformatf("%s: port %0d still holds %0d writes after 1000 idle cycles", phase, p, store[p].size()));
    end
    if (|{g_port[0].u_aligner.entry_valid_q, g_port[1].u_aligner.entry_valid_q,
          g_port[2].u_aligner.entry_valid_q, g_port[3].u_aligner.entry_valid_q,
          g_port[4].u_aligner.entry_valid_q, g_port[5].u_aligner.entry_valid_q,
          g_port[6].u_aligner.entry_valid_q, g_port[7].u_aligner.entry_valid_q})
      fail($sformatf("%s: a pending store of the design is not empty after 1000 idle cycles", phase));
    restart_permille = restarts;
    auto_plan = plan;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) beats[p].delete();
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    drive_cycle();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int f = 0; f < NUM_FLOWS; f++) flow_last_end[f] = 28'($urandom);
    rst_n = 1'b0;
    ig_valid = '0;
    ig_first = '0;
    ig_last = '0;
    ig_data = '0;
    gnt_valid = '0;
    gnt_row = '0;
    time_restart = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    drive_cycle();

    full_mask();
    full_mask();
    held_second();
    shared_bursts();
    second_port(6, 2, "a second port continues the run");
    second_port(0, 0, "a second port's burst outside every run");
    reached_header();

    // Steady runs, long enough to saturate the run length
    valid_percent = 60;
    share_percent = 0;
    odd_percent = 0;
    continue_percent = 100;
    max_length = 64;
    run_cycles(CYCLES_PER_PHASE);

    // Full-rate traffic, one beat a cycle
    valid_percent = 100;
    share_percent = 10;
    odd_percent = 5;
    continue_percent = 70;
    max_length = 24;
    run_cycles(CYCLES_PER_PHASE);

    drain_check("full-rate traffic");

    // Sparse traffic with more shared flows and malformed beats
    valid_percent = 40;
    share_percent = 40;
    odd_percent = 15;
    run_cycles(CYCLES_PER_PHASE);
    drain_check("sparse traffic");

    // All ports take turns on two flows, so that writes of one flow complete
    // far out of order
    crowd_flows = 2;
    odd_percent = 0;
    continue_percent = 100;
    max_length = 6;
    run_cycles(CYCLES_PER_PHASE);
    drain_check("two crowded flows");
    crowd_flows = 0;
    continue_percent = 70;
    max_length = 24;

    // Reset in mid-traffic
    core_reset(4);
    valid_percent = 80;
    share_percent = 20;
    odd_percent = 5;
    restart_permille = 20;
    run_cycles(CYCLES_PER_PHASE);

    $display("seen: lost_headers %0d taken_bursts %0d unended_headers %0d orphan_samples %0d orphan_writes %0d orphan_far_writes %0d orphan_ends %0d orphan_completions %0d",
             lost_headers, taken_bursts, unended_headers, orphan_samples, orphan_writes, orphan_far_writes, orphan_ends, orphan_completions);
    $display("seen: saturated %0d event_clashes %0d comp_clashes %0d multi_advances %0d limited_advances %0d full_masks %0d wraps %0d",
             saturated, event_clashes, comp_clashes, multi_advances, limited_advances, full_masks, wraps);
    $display("seen: samples %0d advances %0d new_runs %0d stale %0d reads %0d malformed %0d config %0d checks %0d",
             accepted_samples, advances, new_runs, stale_rejected, reads_checked, malformed_seen, cfg_seen, checks);
    $display("seen: full_stores %0d held_writes %0d second_writes %0d both_held %0d dropped_entries %0d discarded_completions %0d discarded_in_window %0d reached_headers %0d",
             full_stores, held_writes, second_writes, both_held, dropped_entries, discarded_completions, discarded_in_window, reached_headers);

    // Every rule of the pending store and the flow table must have been hit.
    // A port's two oldest writes for a bank both held needs two runs held up
    // on one port in the same few cycles, which random traffic meets on some
    // seeds only, so that count is printed but not required.
    if (full_stores == 0) fail("no store was ever full");
    if (held_writes == 0) fail("no write was held past the high water");
    if (dropped_entries == 0) fail("no pending write was dropped by a new run");
    if (discarded_in_window == 0) fail("no completion was discarded after a new run");
    if (saturated == 0) fail("no run length saturated");
    if (full_masks == 0) fail("no written mask was ever full");
    if (limited_advances == 0) fail("no high water step was limited while more was written");
    if (second_writes == 0) fail("no second oldest write went in place of a held one");
    if (reached_headers == 0) fail("no header at next_ts at or below high water started a run");
    if (wraps == 0) fail("no high water crossed the timestamp wrap");
    if (lost_headers == 0) fail("no header event was beaten by a higher port's event of its flow");
    if (orphan_far_writes == 0) fail("no write outside every run was sent from past the write lead");
    if (orphan_ends == 0) fail("no burst outside every run ended");
    if (orphan_completions == 0) fail("no write outside every run completed");
    if (unended_headers == 0) fail("no header at next_ts above high water started a run before the run's last burst ended");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
