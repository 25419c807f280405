`timescale 1ns/1ps
module xc_read_path_tb;
  import xc_pkg::*;

  parameter int DEPTH = 8;
  localparam int WINDOW = 4 + DEPTH / 2;

  // A new run in history entries 0 to CANCEL_WINDOW - 1 drops a read in either frame cycle,
  // and one in entry CANCEL_WINDOW drops it in the second
  localparam int CANCEL_WINDOW = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  int   cyc = 0;
  int   seed = 1;
  int   trace_on = 0;
  int   trace_output = 0;
  bit   answers_on = 0;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0d: %s", cyc, message);
  endfunction

  // TIME BASE
  logic        time_load_valid;
  logic [31:0] time_load_value;
  logic        phase;
  logic [31:0] tick_count;
  logic        time_valid;
  logic        time_restart;

  xc_time_base u_time (
    .clk(clk), .rst_n(rst_n), .epoch_level(1'b0),
    .time_load_valid(time_load_valid), .time_load_value(time_load_value),
    .slot(), .phase(phase), .tick_count(tick_count), .time_valid(time_valid),
    .time_restart(time_restart), .write_gen()
  );

  // CONFIGURATION
  logic [7:0]            out_enable;
  logic [7:0][1:0]       out_period_code;
  logic [7:0][15:0]      out_burst_length;
  logic [7:0][15:0]      out_delay;
  logic [7:0][1:0]       term_enable;
  logic [7:0][1:0][3:0]  term_flow;
  logic [7:0][1:0][2:0]  term_ratio;
  logic [7:0][1:0][7:0]  term_gain;

  // DUT WIRING
  logic [7:0]            gnt_valid;
  logic [7:0][3:0]       gnt_flow;
  logic [7:0][2:0]       gnt_output;
  logic [7:0]            gnt_term;
  logic [7:0][7:0]       gnt_tag;
  logic [7:0]            gnt_gen;
  logic [7:0][31:0]      capture;
  logic [7:0]            arrive_valid;
  logic [7:0]            arrive_term;
  logic [7:0][7:0]       arrive_tag;
  logic [7:0]            arrive_gen;
  logic [7:0][31:0]      arrive_data;
  logic [4:0][15:0]      new_run_history;
  logic [15:0]           cancel_pulse;

  logic [7:0]            start_valid;
  logic [7:0][31:0]      start_due;
  logic [7:0][1:0][27:0] start_ts;
  logic [7:0][1:0][1:0]  start_phase;
  logic [7:0]            running;
  logic [7:0]            read_gen;
  logic [7:0]            accept;
  logic [7:0][1:0]       pop;
  logic [7:0][1:0]       front_valid;
  logic [7:0][1:0][7:0]  front_tag;
  logic [7:0][1:0][31:0] front_data;
  logic [7:0]            mix_valid;
  logic [7:0][1:0][31:0] mix_sample;
  logic [7:0][1:0][7:0]  mix_gain;
  logic [7:0]            mix_first;
  logic [7:0]            mix_last;
  logic [7:0][31:0]      hdr_data;
  logic [7:0]            sample_valid;
  logic [7:0][31:0]      sample_data;
  logic [7:0]            sample_first;
  logic [7:0]            sample_last;
  logic [7:0]            eg_ready;
  logic [7:0]            eg_valid;
  logic [7:0]            eg_first;
  logic [7:0]            eg_last;
  logic [7:0][31:0]      eg_data;
  logic [7:0]            overrun_pulse;
  logic                  answer_valid;
  logic [31:0]           answer_header;
  logic [31:0]           answer_data;
  logic                  answer_taken;

  xc_read_crossbar u_crossbar (
    .clk(clk), .rst_n(rst_n), .phase(phase), .gnt_valid(gnt_valid), .gnt_flow(gnt_flow), .gnt_output(gnt_output),
    .gnt_term(gnt_term), .gnt_tag(gnt_tag), .gnt_gen(gnt_gen), .capture(capture),
    .new_run_history(new_run_history), .cancel_pulse(cancel_pulse), .arrive_valid(arrive_valid),
    .arrive_term(arrive_term), .arrive_tag(arrive_tag), .arrive_gen(arrive_gen), .arrive_data(arrive_data)
  );

  for (genvar o = 0; o < 8; o++) begin : g_out
    xc_read_ahead_buffer #(.READ_AHEAD_DEPTH(DEPTH)) u_buffer (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
      .arrive_valid(arrive_valid[o]), .arrive_term(arrive_term[o]), .arrive_tag(arrive_tag[o]),
      .arrive_gen(arrive_gen[o]), .arrive_data(arrive_data[o]),
      .read_gen(read_gen[o]), .accept(accept[o]), .pop(pop[o]),
      .front_valid(front_valid[o]), .front_tag(front_tag[o]), .front_data(front_data[o])
    );

    xc_output_sequencer #(.OUTPUT(o)) u_sequencer (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase), .tick_count(tick_count), .time_valid(time_valid),
      .time_restart(time_restart), .out_enable(out_enable[o]), .out_period_code(out_period_code[o]),
      .out_burst_length(out_burst_length[o]), .out_delay(out_delay[o]), .term_enable(term_enable[o]),
      .term_ratio(term_ratio[o]), .term_gain(term_gain[o]),
      .start_valid(start_valid[o]), .start_due(start_due[o]), .start_ts(start_ts[o]),
      .start_phase(start_phase[o]), .running(running[o]), .read_gen(read_gen[o]),
      .accept(accept[o]), .pop(pop[o]), .front_valid(front_valid[o]), .front_tag(front_tag[o]),
      .front_data(front_data[o]), .mix_valid(mix_valid[o]), .mix_sample(mix_sample[o]),
      .mix_gain(mix_gain[o]), .mix_first(mix_first[o]), .mix_last(mix_last[o]), .hdr_data(hdr_data[o])
    );

    xc_mixer u_mixer (
      .clk(clk), .rst_n(rst_n), .mix_valid(mix_valid[o]), .mix_sample(mix_sample[o]),
      .mix_gain(mix_gain[o]), .mix_first(mix_first[o]), .mix_last(mix_last[o]),
      .sample_valid(sample_valid[o]), .sample_data(sample_data[o]), .sample_first(sample_first[o]),
      .sample_last(sample_last[o])
    );

    if (o == 0) begin : g_answer
      xc_egress_framer #(.OUTPUT(o)) u_framer (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample_valid(sample_valid[o]), .sample_data(sample_data[o]),
        .sample_first(sample_first[o]), .sample_last(sample_last[o]), .hdr_data(hdr_data[o]),
        .answer_valid(answer_valid), .answer_header(answer_header), .answer_data(answer_data),
        .answer_taken(answer_taken), .eg_ready(eg_ready[o]), .eg_valid(eg_valid[o]),
        .eg_first(eg_first[o]), .eg_last(eg_last[o]), .eg_data(eg_data[o]), .overrun_pulse(overrun_pulse[o])
      );
    end else begin : g_plain
      xc_egress_framer #(.OUTPUT(o)) u_framer (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample_valid(sample_valid[o]), .sample_data(sample_data[o]),
        .sample_first(sample_first[o]), .sample_last(sample_last[o]), .hdr_data(hdr_data[o]),
        .answer_valid(1'b0), .answer_header(32'd0), .answer_data(32'd0),
        .answer_taken(), .eg_ready(eg_ready[o]), .eg_valid(eg_valid[o]),
        .eg_first(eg_first[o]), .eg_last(eg_last[o]), .eg_data(eg_data[o]), .overrun_pulse(overrun_pulse[o])
      );
    end
  end

  // SAMPLE VALUES
  function automatic logic [31:0] value_of(int flow, logic [27:0] ts);
    logic [31:0] x;
    x = {ts, flow[3:0]} * 32'h9e3779b1;
    x = x ^ (x >> 15);
    x = x * 32'h85ebca6b;
    return x ^ (x >> 13);
  endfunction

  // Samples the scheduler model never fetches, to test zeros
  bit drop_on = 0;
  bit dropped_set [int][logic [27:0]];

  function automatic bit want_drop(int o, int i, logic [27:0] ts);
    logic [31:0] h;
    h = value_of(o * 2 + i + 3, ts);
    return drop_on && (h[3:0] == 4'd7);
  endfunction

  function automatic bit was_dropped(int o, int i, logic [27:0] ts);
    return dropped_set.exists(o * 2 + i) && dropped_set[o * 2 + i].exists(ts) && dropped_set[o * 2 + i][ts];
  endfunction

  function automatic logic [15:0] mix_part(logic [15:0] s0, logic [7:0] g0, logic [15:0] s1, logic [7:0] g1);
    longint v;
    v = longint'($signed(s0)) * longint'(g0) + longint'($signed(s1)) * longint'(g1) + 64;
    v = v >>> 7;
    if (v > 32767) v = 32767;
    if (v < -32768) v = -32768;
    return v[15:0];
  endfunction

  // REFERENCE OF ONE OUTPUT
  typedef struct {
    bit          first;
    bit          last;
    logic [31:0] data;
    bit          is_sample;
    logic [31:0] due;
    bit          abandon;      // the burst before it ends without a last beat
    bit          first_of_burst;
  } beat_s;

  beat_s expected [8][$];
  bit burst_open [8];
  bit in_answer = 0;
  beat_s answers_expected [$];

  bit          model_active [8];
  bit          model_pending [8];      // start at the next phase-0 tick
  logic [31:0] model_due [8];
  longint      model_index [8];        // m
  int          model_burst [8];
  logic [31:0] n0_of [8];
  int          starts [8];

  // Scheduler model: fetch state per term
  bit          fetch_on [8][2];
  logic [27:0] fetch_ts [8][2];
  logic [31:0] fetch_due [8][2];
  int          fetch_phase [8][2];

  function automatic int period_of(int o);
    return 1 << out_period_code[o];
  endfunction

  function automatic int ratio_k(logic [2:0] r);
    case (r)
      REPEAT_2, SKIP_2: return 2;
      REPEAT_4, SKIP_4: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic logic [27:0] term_ts(int o, int i, longint m);
    logic [2:0] r;
    r = term_ratio[o][i];
    case (r)
      REPEAT_2: return 28'(m / 2);
      REPEAT_4: return 28'(m / 4);
      SKIP_2: return 28'(m * 2);
      SKIP_4: return 28'(m * 4);
      default: return 28'(m);
    endcase
  endfunction

  function automatic int term_phase(int o, int i, longint m);
    case (term_ratio[o][i])
      REPEAT_2: return int'(m % 2);
      REPEAT_4: return int'(m % 4);
      default: return 0;
    endcase
  endfunction

  task automatic model_start(int o, logic [31:0] n0);
    longint x;
    longint p;
    longint m0;
    p = period_of(o);
    x = longint'(n0) + 16 - longint'(out_delay[o]);
    m0 = (x <= 0) ? 0 : (x + p - 1) / p;
    m0 = m0 & 64'hffff_ffff;
    model_active[o] = 1;
    model_index[o] = m0;
    model_due[o] = 32'(longint'(out_delay[o]) + m0 * p);
    model_burst[o] = 0;
    n0_of[o] = n0;
    starts[o]++;
  endtask

  // A start is checked against the sequencer's start values in the cycle they come
  task automatic check_start(int o);
    logic [31:0] d0;
    longint m0;
    m0 = model_index[o];
    d0 = model_due[o];
    if (start_due[o] !== d0) fail($sformatf("output %0d start_due %0d expected %0d (N0 %0d)", o, start_due[o], d0, n0_of[o]));
    for (int i = 0; i < 2; i++) begin
      if (start_ts[o][i] !== term_ts(o, i, m0)) fail($sformatf("output %0d term %0d start_ts %0h expected %0h", o, i, start_ts[o][i], term_ts(o, i, m0)));
      if (start_phase[o][i] !== 2'(term_phase(o, i, m0))) fail($sformatf("output %0d term %0d start_phase", o, i));
      fetch_on[o][i] = 1;
      fetch_ts[o][i] = start_ts[o][i];
      fetch_due[o][i] = start_due[o];
      fetch_phase[o][i] = start_phase[o][i];
    end
  endtask

  task automatic abandon_burst(int o);
    beat_s b;
    if (model_active[o] && model_burst[o] != 0) begin
      b.abandon = 1;
      b.is_sample = 0;
      expected[o].push_back(b);
    end
  endtask

  function automatic void skip_abandon(int o);
    while (expected[o].size() > 0 && expected[o][0].abandon) begin
      void'(expected[o].pop_front());
      burst_open[o] = 0;
    end
  endfunction

  // One due tick of the reference
  task automatic model_due_tick(int o, logic [31:0] t);
    beat_s b;
    logic [31:0] s [2];
    logic [7:0] g [2];
    bit first;
    bit last;
    int len;
    if (!model_active[o] || t != model_due[o]) return;
    first = model_burst[o] == 0;
    len = out_burst_length[o];
    if (!out_enable[o]) begin
      model_active[o] = 0;
      if (first) return;
      last = 1;
    end else begin
      last = (model_burst[o] + 1 == len);
    end
    for (int i = 0; i < 2; i++) begin
      logic [27:0] ts;
      ts = term_ts(o, i, model_index[o]);
      s[i] = value_of(term_flow[o][i], ts);
      g[i] = term_gain[o][i];
      if (!term_enable[o][i] || was_dropped(o, i, ts)) begin
        s[i] = 0;
        g[i] = 0;
      end
    end
    if (first) begin
      b.first = 1;
      b.last = 0;
      b.data = {4'(o), model_due[o][27:0]};
      b.is_sample = 0;
      b.due = model_due[o];
      expected[o].push_back(b);
    end
    b.first = 0;
    b.last = last;
    b.first_of_burst = first;
    b.data = {mix_part(s[0][31:16], g[0], s[1][31:16], g[1]), mix_part(s[0][15:0], g[0], s[1][15:0], g[1])};
    b.is_sample = 1;
    b.due = model_due[o];
    expected[o].push_back(b);
    model_burst[o] = last ? 0 : model_burst[o] + 1;
    model_index[o]++;
    model_due[o] = model_due[o] + 32'(period_of(o));
  endtask

  // GRANT SCHEDULE
  typedef struct {
    bit          valid;
    logic [2:0]  output_index;
    bit          term;
    logic [3:0]  flow;
    logic [27:0] ts;
    logic [7:0]  tag;
    bit          gen;
  } grant_s;

  typedef struct {
    bit          term;
    logic [7:0]  tag;
    bit          gen;
    logic [31:0] data;
  } arrival_s;

  grant_s grant_at [int][8];       // by cycle and bank
  logic [31:0] data_at [int][int];
  arrival_s arrival_at [int][int]; // by cycle and output
  logic [15:0] cancel_at [int];    // by cycle, one bit per term

  // New runs of the flow table, driven by the bench
  int new_run_permille = 0;
  int cancelled_reads = 0;
  int cancelled_phase [2];
  int edge_cancelled = 0;          // new run only in the last history entry, second frame cycle
  int edge_kept = 0;               // the same in the first frame cycle
  int arrivals_checked = 0;

  // Latency tracking
  int tick_cycle [logic [31:0]];
  int latency_max = 0;
  int stall_mode [8];
  int overrun_count [8];
  int dropped_seen [8];
  int delivered [8];

  logic [7:0] enable_next;
  bit         enable_write [8];

  // MAIN CLOCKED MODEL
  always @(posedge clk) begin
    if (rst_n) begin
      cyc <= cyc + 1;
      // Values below are the ones of the cycle that this edge ends
      if (phase == 1'b0 && time_valid) begin
        tick_cycle[tick_count] = cyc;
      end

      // Starts, as the specification gives them
      for (int o = 0; o < 8; o++) begin
        if (start_valid[o]) begin
          check_start(o);
        end
        if (phase == 1'b0 && model_pending[o]) begin
          model_pending[o] = 0;
          model_start(o, tick_count);
        end
      end

      // Due ticks of the reference, in the first cycle of each tick
      if (phase == 1'b0 && time_valid) begin
        for (int o = 0; o < 8; o++) begin
          model_due_tick(o, tick_count);
        end
      end

      // Scheduler selection in the first cycle of tick S
      if (phase == 1'b0 && time_valid) begin
        for (int o = 0; o < 8; o++) begin
          for (int i = 0; i < 2; i++) begin
            if (running[o] && fetch_on[o][i] && term_enable[o][i]) begin
              logic [31:0] lead;
              lead = fetch_due[o][i] - tick_count;
              if (lead >= 5 && lead <= WINDOW) begin
                bit drop;
                drop = want_drop(o, i, fetch_ts[o][i]);
                if (!drop || lead == 5) begin
                  dropped_set[o * 2 + i][fetch_ts[o][i]] = drop;
                  if (!drop) begin
                    int g;
                    g = cyc + 4 + i;
                    grant_at[g][o].valid = 1;
                    grant_at[g][o].output_index = 3'(o);
                    grant_at[g][o].term = i[0];
                    grant_at[g][o].flow = term_flow[o][i];
                    grant_at[g][o].ts = fetch_ts[o][i];
                    grant_at[g][o].tag = fetch_ts[o][i][7:0];
                    grant_at[g][o].gen = read_gen[o];
                    data_at[g + 3][o] = value_of(term_flow[o][i], fetch_ts[o][i]);
                  end
                  case (term_ratio[o][i])
                    REPEAT_2, REPEAT_4: begin
                      fetch_due[o][i] = fetch_due[o][i] + 32'((ratio_k(term_ratio[o][i]) - fetch_phase[o][i]) * period_of(o));
                      fetch_ts[o][i] = fetch_ts[o][i] + 1;
                      fetch_phase[o][i] = 0;
                    end
                    SKIP_2, SKIP_4: begin
                      fetch_due[o][i] = fetch_due[o][i] + 32'(period_of(o));
                      fetch_ts[o][i] = fetch_ts[o][i] + 28'(ratio_k(term_ratio[o][i]));
                    end
                    default: begin
                      fetch_due[o][i] = fetch_due[o][i] + 32'(period_of(o));
                      fetch_ts[o][i] = fetch_ts[o][i] + 1;
                    end
                  endcase
                end
              end
            end
          end
        end
      end

      // A time restart: every enabled output starts at the new N, the
      // scheduler model forgets its fetch state
      if (time_restart) begin
        for (int o = 0; o < 8; o++) begin
          abandon_burst(o);
          model_active[o] = 0;
          fetch_on[o][0] = 0;
          fetch_on[o][1] = 0;
          if (out_enable[o]) model_pending[o] = 1;
        end
      end

      // Enable writes of this cycle, seen by the model at the register's update
      for (int o = 0; o < 8; o++) begin
        if (enable_write[o]) begin
          enable_write[o] = 0;
          if (enable_next[o] && !out_enable[o] && (time_valid || time_restart)) begin
            abandon_burst(o);
            model_active[o] = 0;
            model_pending[o] = 1;
          end
          if (!enable_next[o]) begin
            fetch_on[o][0] = 0;
            fetch_on[o][1] = 0;
          end
          out_enable[o] <= enable_next[o];
        end
      end

      // Grants of this cycle, cancelled by a new run of their flow
      for (int b = 0; b < 8; b++) begin
        if (grant_at.exists(cyc) && grant_at[cyc][b].valid) begin
          grant_s gr;
          logic [4:0] seen;
          bit cancel;
          int term_index;
          gr = grant_at[cyc][b];
          term_index = 2 * gr.output_index + gr.term;
          for (int k = 0; k < 5; k++) seen[k] = new_run_history[k][gr.flow];
          cancel = 0;
          for (int k = 0; k < CANCEL_WINDOW; k++) cancel = cancel | seen[k];
          if (seen[CANCEL_WINDOW] && !cancel) begin
            if (phase) edge_cancelled++;
            else edge_kept++;
          end
          cancel = cancel | (phase & seen[CANCEL_WINDOW]);
          if (cancel) begin
            int pulse_cycle;
            pulse_cycle = cyc + (phase ? 2 : 3);
            if (!cancel_at.exists(pulse_cycle)) cancel_at[pulse_cycle] = '0;
            cancel_at[pulse_cycle][term_index] = 1'b1;
            dropped_set[term_index][gr.ts] = 1;
            cancelled_reads++;
            cancelled_phase[phase]++;
          end else begin
            arrival_at[cyc + 4][gr.output_index] = '{gr.term, gr.tag, gr.gen, value_of(gr.flow, gr.ts)};
          end
        end
      end

      // Arrivals and cancel pulses of this cycle
      for (int o = 0; o < 8; o++) begin
        bit want;
        want = arrival_at.exists(cyc) && arrival_at[cyc].exists(o);
        if (arrive_valid[o] !== want) begin
          fail($sformatf("output %0d arrival %b, expected %b", o, arrive_valid[o], want));
        end else if (want) begin
          arrival_s a;
          a = arrival_at[cyc][o];
          arrivals_checked++;
          if (arrive_term[o] !== a.term || arrive_tag[o] !== a.tag || arrive_gen[o] !== a.gen || arrive_data[o] !== a.data)
            fail($sformatf("output %0d arrival term %b tag %h gen %b data %h, expected %b %h %b %h", o, arrive_term[o],
                           arrive_tag[o], arrive_gen[o], arrive_data[o], a.term, a.tag, a.gen, a.data));
        end
      end
      begin
        logic [15:0] want;
        want = cancel_at.exists(cyc) ? cancel_at[cyc] : '0;
        if (cancel_pulse !== want) fail($sformatf("cancel pulses %h, expected %h", cancel_pulse, want));
      end
      arrival_at.delete(cyc);
      cancel_at.delete(cyc);

      // New runs for the next cycle
      begin
        logic [15:0] runs;
        runs = '0;
        if ($urandom_range(999) < new_run_permille) runs[$urandom_range(15)] = 1'b1;
        new_run_history <= {new_run_history[3:0], runs};
      end

      // Drive grants and capture data for the next cycle
      for (int b = 0; b < 8; b++) begin
        if (grant_at.exists(cyc + 1) && grant_at[cyc + 1][b].valid) begin
          gnt_valid[b] <= 1'b1;
          gnt_flow[b] <= grant_at[cyc + 1][b].flow;
          gnt_output[b] <= grant_at[cyc + 1][b].output_index;
          gnt_term[b] <= grant_at[cyc + 1][b].term;
          gnt_tag[b] <= grant_at[cyc + 1][b].tag;
          gnt_gen[b] <= grant_at[cyc + 1][b].gen;
        end else begin
          gnt_valid[b] <= 1'b0;
          gnt_flow[b] <= 4'($urandom);
          gnt_output[b] <= 3'($urandom);
          gnt_tag[b] <= 8'($urandom);
        end
        if (data_at.exists(cyc + 1) && data_at[cyc + 1].exists(b)) begin
          capture[b] <= data_at[cyc + 1][b];
        end else begin
          capture[b] <= $urandom;
        end
      end
      grant_at.delete(cyc - 2);
      data_at.delete(cyc - 2);

      // EGRESS CHECK
      for (int o = 0; o < 8; o++) begin
        if (overrun_pulse[o]) overrun_count[o]++;
        if (eg_valid[o] && eg_ready[o]) begin
          beat_s e;
          bit is_answer;
          if (trace_on && o == trace_output) $display("%0d out%0d beat %h f%b l%b tick %0d", cyc, o, eg_data[o], eg_first[o], eg_last[o], tick_count);
          is_answer = (o == 0) && (in_answer || (eg_first[o] && eg_data[o][31:28] == 4'hf));
          skip_abandon(o);
          if (is_answer) begin
            in_answer = eg_first[o];
            if (answers_expected.size() == 0) begin
              fail($sformatf("unexpected answer beat %h", eg_data[o]));
            end else begin
              e = answers_expected.pop_front();
              if (e.first !== eg_first[o] || e.last !== eg_last[o] || e.data !== eg_data[o]) fail($sformatf("answer beat %h expected %h", eg_data[o], e.data));
              if (burst_open[0]) fail($sformatf("answer inside a burst of output 0"));
            end
          end else if (stall_mode[o] != 0) begin
            // Delivered beats must be a subsequence of the expected ones
            bit found;
            found = 0;
            while (expected[o].size() > 0 && !found) begin
              e = expected[o].pop_front();
              if (e.data === eg_data[o] && e.first === eg_first[o] && (e.is_sample == !eg_first[o])) begin
                found = 1;
                if (e.is_sample && e.last && !eg_last[o]) fail($sformatf("output %0d lost a last flag", o));
              end else if (e.abandon) begin
                burst_open[o] = 0;
              end else if (e.is_sample) begin
                dropped_seen[o]++;
              end
            end
            if (!found) fail($sformatf("output %0d beat %h not in the expected stream", o, eg_data[o]));
            if (!eg_first[o]) delivered[o]++;
          end else begin
            if (expected[o].size() == 0) begin
              fail($sformatf("output %0d unexpected beat %h first %b last %b", o, eg_data[o], eg_first[o], eg_last[o]));
            end else begin
              e = expected[o].pop_front();
              if (e.first !== eg_first[o] || e.last !== eg_last[o] || e.data !== eg_data[o]) begin
                fail($sformatf("output %0d beat %h f%b l%b expected %h f%b l%b (due %0d)", o, eg_data[o], eg_first[o], eg_last[o], e.data, e.first, e.last, e.due));
              end
              if (e.is_sample && tick_cycle.exists(e.due)) begin
                int lat;
                lat = cyc - tick_cycle[e.due];
                if (lat > latency_max) latency_max = lat;
                if (lat > 12) fail($sformatf("output %0d sample due %0d late by %0d cycles", o, e.due, lat));
                if (lat < 6 || lat > 8 || (lat != (e.first_of_burst ? 7 : 6) && !(o == 0 && cyc - last_answer_cyc < 16))) fail($sformatf("output %0d latency %0d", o, lat));
              end
              if (e.is_sample) delivered[o]++;
            end
          end
          if (eg_first[o] && !is_answer) burst_open[o] = 1;
          if (eg_last[o] && !is_answer) burst_open[o] = 0;
        end
      end
    end
  end

  // ANSWERS
  int answer_count = 0;
  int last_answer_cyc = -100;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      if (answer_valid && answer_taken) begin
        beat_s b;
        b.first = 1;
        b.last = 0;
        b.data = answer_header;
        b.is_sample = 0;
        answers_expected.push_back(b);
        b.first = 0;
        b.last = 1;
        b.data = answer_data;
        answers_expected.push_back(b);
        answer_valid <= 1'b0;
        answer_count++;
        last_answer_cyc = cyc;
      end else if (!answer_valid && answers_on && ($urandom % 40) == 0) begin
        answer_valid <= 1'b1;
        answer_header <= {4'hf, 4'h0, 8'h00, 16'($urandom)};
        answer_data <= $urandom;
      end
    end
  end

  // STIMULUS
  // Stimulus changes 1 ns after the clock edge. An input that changes at the edge can reach a
  // clock gate's enable in the same step, and the gated registers then take the new value
  // while the ungated ones take the old.
  task automatic cycle_wait(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic write_enable(int o, bit value);
    cycle_wait(1);
    enable_next[o] = value;
    enable_write[o] = 1;
  endtask

  task automatic configure(int o, int period_code, int burst, int delay, int r0, int r1, int e0, int e1);
    out_period_code[o] = 2'(period_code);
    out_burst_length[o] = 16'(burst < 2 ? 2 : burst);
    out_delay[o] = 16'(delay);
    term_ratio[o][0] = 3'(r0);
    term_ratio[o][1] = 3'(r1);
    term_enable[o][0] = e0[0];
    term_enable[o][1] = e1[0];
    term_flow[o][0] = 4'($urandom);
    term_flow[o][1] = 4'($urandom);
    term_gain[o][0] = 8'($urandom);
    term_gain[o][1] = 8'($urandom);
  endtask

  task automatic time_load(logic [31:0] value);
    cycle_wait(1);
    time_load_valid = 1'b1;
    time_load_value = value;
    cycle_wait(1);
    time_load_valid = 1'b0;
  endtask

  task automatic drain_check(string what);
    cycle_wait(400);
    for (int o = 0; o < 8; o++) begin
      if (stall_mode[o] == 0 && expected[o].size() > 2) begin
        // Samples due beyond the last few ticks may still be in flight
        int late_ones;
        late_ones = 0;
        foreach (expected[o][k]) if (!expected[o][k].abandon && tick_cycle.exists(expected[o][k].due) && cyc - tick_cycle[expected[o][k].due] > 12) late_ones++;
        if (late_ones > 0) fail($sformatf("%s: output %0d has %0d expected beats never delivered", what, o, late_ones));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_on));
    void'($value$plusargs("trace_output=%d", trace_output));
    void'($urandom(seed));
    rst_n = 1'b0;
    time_load_valid = 1'b0;
    time_load_value = '0;
    out_enable = '0;
    enable_next = '0;
    eg_ready = '1;
    gnt_valid = '0;
    gnt_flow = '0;
    new_run_history = '0;
    for (int o = 0; o < 8; o++) begin
      configure(o, 0, 4, 0, 0, 0, 1, 1);
    end
    cycle_wait(3);
    rst_n = 1'b1;
    cycle_wait(5);

    // EVERY RATIO AND PERIOD, ALL SAMPLES FETCHED
    time_load(32'd1000);
    cycle_wait(3);
    for (int o = 0; o < 8; o++) begin
      configure(o, o % 3, 2 + (o % 5), 20 + 7 * o + (o == 2 ? 2000 : 0), o % 5, (o + 2) % 5, 1, (o != 5));
    end
    for (int o = 0; o < 8; o++) begin
      write_enable(o, 1);
    end
    cycle_wait(600);

    // ANSWERS ON OUTPUT 0 AT PERIOD 1, BURST LENGTH 2
    answers_on = 1;
    write_enable(0, 0);
    cycle_wait(20);
    configure(0, 0, 2, 0, 0, 0, 1, 1);
    write_enable(0, 1);
    cycle_wait(800);
    if (answer_count < 5) fail($sformatf("only %0d answers went out", answer_count));

    // DROPPED SAMPLES, CANCELLED READS, STOPS AND STARTS
    // New runs stay on from here, so reads are also cancelled under restarts and stalls.
    drop_on = 1;
    new_run_permille = 30;
    for (int k = 0; k < 12; k++) begin
      int o;
      o = $urandom % 8;
      write_enable(o, 0);
      cycle_wait(12 + $urandom % 12);
      configure(o, $urandom % 3, 1 + $urandom % 6, $urandom % 300, $urandom % 5, $urandom % 5, 1, $urandom % 2);
      write_enable(o, 1);
      cycle_wait(30 + $urandom % 60);
    end
    drain_check("stops");

    // TIME RESTARTS IN MID-TRAFFIC AND NEAR THE 32-BIT WRAP
    time_load(32'd5);
    cycle_wait(100);
    time_load(32'd70000);
    cycle_wait(3);
    time_load(32'd900);
    cycle_wait(300);
    time_load(32'hffff_ff80);
    cycle_wait(500);
    drain_check("restarts");

    // TWO RESTARTS ONE TICK APART, AND OUTPUT 0 CUT BY A RESTART
    // The second case must not leave output 0 in a burst that blocks answers.
    time_load(32'd40000);
    time_load(32'd3000);
    cycle_wait(300);
    drain_check("double restart");
    write_enable(0, 0);
    cycle_wait(20);
    configure(0, 2, 20, 0, 0, 0, 1, 1);
    write_enable(0, 1);
    cycle_wait(200);
    begin
      int answers_before;
      write_enable(0, 0);
      time_load(32'd8000);
      answers_before = answer_count;
      cycle_wait(400);
      if (answer_count < answers_before + 3) fail($sformatf("answers stopped after output 0 was cut by a restart"));
    end
    write_enable(0, 1);
    cycle_wait(200);

    // EGRESS STALLS ON OUTPUTS 4 TO 7
    for (int o = 4; o < 8; o++) stall_mode[o] = 1;
    for (int k = 0; k < 3000; k++) begin
      cycle_wait(1);
      for (int o = 4; o < 8; o++) begin
        if (($urandom % 16) == 0) eg_ready[o] = ~eg_ready[o];
      end
    end
    eg_ready = '1;
    for (int o = 0; o < 8; o++) write_enable(o, 0);
    cycle_wait(200);
    for (int o = 4; o < 8; o++) begin
      int total;
      total = dropped_seen[o];
      foreach (expected[o][k]) if (expected[o][k].is_sample) total++;
      if (total != overrun_count[o]) fail($sformatf("output %0d: %0d samples missing, %0d overruns counted", o, total, overrun_count[o]));
      if (overrun_count[o] == 0) $display("note: output %0d saw no overrun", o);
    end
    drain_check("end");
    $display("latency max %0d cycles, answers %0d, starts %0d %0d %0d %0d %0d %0d %0d %0d", latency_max, answer_count,
             starts[0], starts[1], starts[2], starts[3], starts[4], starts[5], starts[6], starts[7]);
    for (int o = 0; o < 8; o++) $display("output %0d delivered %0d overruns %0d", o, delivered[o], overrun_count[o]);
    $display("cancelled reads %0d (phase 0 %0d, phase 1 %0d), last entry only: cancelled %0d kept %0d, arrivals checked %0d",
             cancelled_reads, cancelled_phase[0], cancelled_phase[1], edge_cancelled, edge_kept, arrivals_checked);
    if (cancelled_phase[0] == 0 || cancelled_phase[1] == 0) fail("no read cancelled in one of the frame cycles");
    if (edge_cancelled == 0 || edge_kept == 0) fail("the last history entry never met a read in both frame cycles");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
