module dargaville_xc_tb;

  // CONSTANTS
  localparam int PORTS = 8;
  localparam int STIM_WORDS = 1 << 21;
  localparam int EXPECT_WORDS = 1 << 21;
  localparam int LATENCY_BOUND = 12;
  localparam int LATENCY_FLOOR = 6;           // sample presented at 2D + 6 at the earliest
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int PACED_HISTORY = 16;          // cycles of one sample a tick before ig_ready is judged
  localparam logic [3:0] CONFIG_FLOW = 4'hF;
  localparam int ERRORS_SHOWN = 200;
  localparam real CORE_PERIOD_NS = 13.332;
  localparam logic [15:0] TAG_BUSY_CLEAR = 16'hB0B0;
  localparam logic [15:0] TAG_BUSY_READ = 16'hB0B1;
  localparam logic [15:0] TAG_DROP_BASE = 16'hC000;

  // DUT
  logic         clk_core;
  logic         clk_ref;
  logic         ref_epoch;
  logic         rst_core_n;
  logic         rst_ref_n;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic [7:0]   ig_valid;
  logic [7:0]   ig_ready;
  logic [7:0]   ig_first;
  logic [7:0]   ig_last;
  logic [255:0] ig_data;
  logic [7:0]   eg_valid;
  logic [7:0]   eg_ready;
  logic [7:0]   eg_first;
  logic [7:0]   eg_last;
  logic [255:0] eg_data;

  dargaville_xc dut (
    .clk_core   (clk_core),
    .clk_ref    (clk_ref),
    .ref_epoch  (ref_epoch),
    .rst_core_n (rst_core_n),
    .rst_ref_n  (rst_ref_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ig_valid   (ig_valid),
    .ig_ready   (ig_ready),
    .ig_first   (ig_first),
    .ig_last    (ig_last),
    .ig_data    (ig_data),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_first   (eg_first),
    .eg_last    (eg_last),
    .eg_data    (eg_data)
  );

  // CASE RECORDS
  typedef struct packed {
    logic [31:0] cycle;
    logic        first;
    logic        last;
    logic        paced;
    logic [31:0] data;
  } ingress_beat_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [3:0]  kind;
    logic [7:0]  value;
  } control_event_t;

  typedef struct packed {
    logic [27:0] due;
    logic        first;
    logic        last;
    logic        in_window;
    logic        after_restart;                // a time restart comes between it and the output's sample before
    logic [31:0] value;
    logic [31:0] due_cycle;
  } expected_sample_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  status;
    logic [31:0] data;
  } expected_answer_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [7:0]  mask;
  } stall_window_t;

  logic [31:0] stim_words [STIM_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];

  ingress_beat_t    ingress_beats [PORTS][$];
  control_event_t   control_events [$];
  int unsigned      epoch_edges [$];
  expected_sample_t expected_samples [PORTS][$];
  expected_answer_t expected_answers [$];
  stall_window_t    stall_windows [$];
  int unsigned      end_cycle;
  string            test_name;
  bit               trace;

  // RUN STATE
  int unsigned cycle;
  int unsigned error_count;
  logic [2:0]  core_reset_history;            // rst_core_n low in this cycle and the two before
  bit          was_in_reset;
  int          last_reset_cycle;

  int          control_next;
  int          accept_cycle [PORTS];
  bit          config_open;
  logic [15:0] config_tag;
  int          exec_cycle_of_tag [int];
  int unsigned beats_accepted [PORTS];

  int          expected_next [PORTS];
  int          open_kind [PORTS];             // 0 no burst, 1 samples, 2 answer
  logic [27:0] burst_due [PORTS];
  logic [27:0] burst_period [PORTS];
  int          burst_index [PORTS];
  logic [31:0] answer_header;
  int          last_ready_low [PORTS];
  bit          held_valid [PORTS];
  logic        held_first [PORTS];
  logic        held_last [PORTS];
  logic [31:0] held_data [PORTS];
  int unsigned delivered [PORTS];
  int unsigned skipped [PORTS];
  int unsigned answers_seen;
  int unsigned answer_data_of_tag [int];
  int          latency_max;
  int unsigned latency_samples;
  int          missed_due_cycles [$];

  // REPORTING
  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic int unsigned word_cycle(input logic [31:0] word);
    return int'(word[27:0]);
  endfunction

  // CASE READER
  task automatic read_stimulus(input string path);
    int unsigned previous_cycle;
    int          port;
    int unsigned last_dense [PORTS];
    bit          dense_seen [PORTS];
    int unsigned previous_sample [PORTS];
    bit          sample_seen [PORTS];
    bit          in_burst [PORTS];
    bit          in_config [PORTS];
    bit          ended;
    ingress_beat_t beat;
    control_event_t event_record;

    for (int i = 0; i < STIM_WORDS; i++)
      stim_words[i] = '0;
    $readmemh(path, stim_words);

    foreach (last_dense[p]) begin
      last_dense[p] = 0;
      dense_seen[p] = 0;
      previous_sample[p] = 0;
      sample_seen[p] = 0;
      in_burst[p] = 0;
      in_config[p] = 0;
    end
    previous_cycle = 0;
    ended = 0;

    for (int i = 0; i + 2 < STIM_WORDS && !ended; i += 3) begin
      logic [31:0] w0;
      logic [31:0] w1;
      logic [31:0] w2;
      w0 = stim_words[i];
      w1 = stim_words[i + 1];
      w2 = stim_words[i + 2];
      if ($isunknown(w0) || $isunknown(w1) || $isunknown(w2)) begin
        fail($sformatf("%s: record %0d holds unknown bits", path, i / 3));
        return;
      end
      if (i == 0 && w0 == '0) begin
        fail($sformatf("%s: no records (is the file there?)", path));
        return;
      end
      if (w0[31:28] != 4'h5 && w0[31:28] != 4'hF) begin
        if (word_cycle(w0) < previous_cycle)
          fail($sformatf("%s: record %0d goes back to cycle %0d", path, i / 3, word_cycle(w0)));
        previous_cycle = word_cycle(w0);
      end
      case (w0[31:28])
        4'h1: begin
          port = int'(w1[3:0]);
          if (port >= PORTS) begin
            fail($sformatf("%s: record %0d names port %0d", path, i / 3, port));
            return;
          end
          beat.cycle = 32'(w0[27:0]);
          beat.first = w1[4];
          beat.last = w1[5];
          beat.data = w2;

          // one sample a tick
          if (beat.first) begin
            in_burst[port] = !beat.last;
            in_config[port] = port == 0 && w2[31:28] == CONFIG_FLOW;
          end else if (in_burst[port] && !in_config[port]) begin
            if (sample_seen[port] && word_cycle(w0) < previous_sample[port] + 2) begin
              last_dense[port] = word_cycle(w0);
              dense_seen[port] = 1;
            end
            previous_sample[port] = word_cycle(w0);
            sample_seen[port] = 1;
          end
          if (!beat.first && beat.last)
            in_burst[port] = 0;
          beat.paced = !dense_seen[port] || word_cycle(w0) >= last_dense[port] + PACED_HISTORY;
          ingress_beats[port].push_back(beat);
        end
        4'h2, 4'h3, 4'h4: begin
          event_record.cycle = 32'(w0[27:0]);
          event_record.kind = w0[31:28];
          event_record.value = w1[7:0];
          control_events.push_back(event_record);
        end
        4'h5: begin
          if (epoch_edges.size() > 0 && word_cycle(w0) <= epoch_edges[$])
            fail($sformatf("%s: epoch at reference edge %0d is out of order", path, word_cycle(w0)));
          epoch_edges.push_back(word_cycle(w0));
        end
        4'hF: begin
          end_cycle = word_cycle(w0);
          ended = 1;
        end
        default: begin
          fail($sformatf("%s: record %0d has no known type (%h)", path, i / 3, w0));
          return;
        end
      endcase
    end
    if (!ended)
      fail($sformatf("%s: no end record", path));
    if (previous_cycle > end_cycle)
      $display("note: %s holds records up to cycle %0d, past its end in cycle %0d, and those are never played",
               path, previous_cycle, end_cycle);
  endtask

  task automatic read_expected(input string path);
    int unsigned restart_cycle;
    logic [31:0] restart_tick;
    bit          restart_seen;
    bit          ended;
    int          output_number;
    bit          restart_since [PORTS];
    expected_sample_t sample;
    expected_answer_t answer;
    stall_window_t window;

    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_words[i] = '0;
    $readmemh(path, expect_words);

    // stall windows first, since a sample may come ahead of its window in the file
    ended = 0;
    if (expect_words[0] == '0) begin
      fail($sformatf("%s: no records (is the file there?)", path));
      return;
    end
    for (int i = 0; i + 2 < EXPECT_WORDS && !ended; i += 3) begin
      if ($isunknown(expect_words[i])) begin
        fail($sformatf("%s: record %0d holds unknown bits", path, i / 3));
        return;
      end
      if (expect_words[i][31:28] == 4'h4) begin
        window.cycle = 32'(expect_words[i][27:0]);
        window.mask = expect_words[i + 1][7:0];
        if (stall_windows.size() > 0 && window.cycle < stall_windows[$].cycle)
          fail($sformatf("%s: stall window record at cycle %0d is out of order", path, window.cycle));
        stall_windows.push_back(window);
      end
      ended = expect_words[i][31:28] == 4'hF;
    end

    foreach (restart_since[o])
      restart_since[o] = 0;
    restart_seen = 0;
    restart_cycle = 0;
    restart_tick = 0;
    ended = 0;
    for (int i = 0; i + 2 < EXPECT_WORDS && !ended; i += 3) begin
      logic [31:0] w0;
      logic [31:0] w1;
      logic [31:0] w2;
      logic [27:0] ticks_after;
      w0 = expect_words[i];
      w1 = expect_words[i + 1];
      w2 = expect_words[i + 2];
      if ($isunknown(w1) || $isunknown(w2)) begin
        fail($sformatf("%s: record %0d holds unknown bits", path, i / 3));
        return;
      end
      case (w0[31:28])
        4'h1: begin
          output_number = int'(w0[2:0]);
          if (!restart_seen) begin
            fail($sformatf("%s: sample record %0d comes before any time restart", path, i / 3));
            return;
          end
          sample.due = w1[27:0];
          sample.first = w1[29];
          sample.last = w1[28];
          sample.value = w2;
          ticks_after = w1[27:0] - restart_tick[27:0];
          if (ticks_after[27]) begin
            fail($sformatf("%s: sample record %0d is due before its time restart", path, i / 3));
            return;
          end
          sample.due_cycle = restart_cycle + 2 * int'(ticks_after);
          sample.after_restart = restart_since[output_number];
          restart_since[output_number] = 0;
          sample.in_window = 0;
          foreach (stall_windows[k])
            if (stall_windows[k].cycle <= sample.due_cycle)
              sample.in_window = stall_windows[k].mask[output_number];
          expected_samples[output_number].push_back(sample);
        end
        4'h2: begin
          answer.tag = w0[15:0];
          answer.status = w1[31:28];
          answer.data = w2;
          expected_answers.push_back(answer);
        end
        4'h3: begin
          restart_cycle = word_cycle(w0);
          restart_tick = w1;
          restart_seen = 1;
          foreach (restart_since[o])
            restart_since[o] = 1;
        end
        4'h4: ;
        4'hF: ended = 1;
        default: begin
          fail($sformatf("%s: record %0d has no known type (%h)", path, i / 3, w0));
          return;
        end
      endcase
    end
    if (!ended)
      fail($sformatf("%s: no end record", path));
  endtask

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #6666ps clk_core = ~clk_core;
  end

  // Reference rising edge k falls at 53333 ps + k x 100 ns, never on a core edge
  initial begin
    clk_ref = 1'b0;
    #53333ps;
    forever begin
      clk_ref = 1'b1;
      #50000ps;
      clk_ref = 1'b0;
      #50000ps;
    end
  end

  // EPOCHS
  // The pulse for reference edge k is raised 1 ps after edge k - 1 and dropped 1 ps after edge k
  task automatic drive_epochs();
    int epoch_next;
    epoch_next = 0;
    #1ps;
    for (int unsigned edge_number = 0; ; edge_number++) begin
      while (epoch_next < epoch_edges.size() && epoch_edges[epoch_next] < edge_number)
        epoch_next++;
      ref_epoch = epoch_next < epoch_edges.size() && epoch_edges[epoch_next] == edge_number;
      if (edge_number == 0)
        #53333ps;
      else
        #100000ps;
    end
  endtask

  // WATCHDOG
  task automatic watch();
    for (int unsigned c = 0; c < end_cycle + WATCHDOG_CYCLES; c++)
      #13332ps;
    $display("BENCH FAIL: watchdog, stuck in cycle %0d with the stimulus ending in cycle %0d", cycle, end_cycle);
    $finish;
  endtask

  // INPUT DRIVE
  task automatic apply_inputs(input int unsigned now_cycle);
    while (control_next < control_events.size() && control_events[control_next].cycle <= now_cycle) begin
      case (control_events[control_next].kind)
        4'h2: eg_ready = control_events[control_next].value;
        4'h3: rst_core_n = control_events[control_next].value[0];
        4'h4: rst_ref_n = control_events[control_next].value[0];
        default: ;
      endcase
      control_next++;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (ingress_beats[p].size() > 0 && ingress_beats[p][0].cycle <= now_cycle) begin
        ig_valid[p] = 1'b1;
        ig_first[p] = ingress_beats[p][0].first;
        ig_last[p] = ingress_beats[p][0].last;
        ig_data[32 * p +: 32] = ingress_beats[p][0].data;
      end else begin
        // idle ports carry changing junk, so that a beat taken without valid shows
        ig_valid[p] = 1'b0;
        ig_first[p] = now_cycle[p % 3];
        ig_last[p] = now_cycle[(p + 1) % 3];
        ig_data[32 * p +: 32] = {now_cycle[15:0], 4'(p), ~now_cycle[11:0]};
      end
    end
  endtask

  // INGRESS CHECKS
  task automatic take_ingress(input int p);
    ingress_beat_t beat;
    int            offered;

    beat = ingress_beats[p].pop_front();
    if (trace)
      $display("cycle %0d: ingress port %0d takes %h%s%s", cycle, p, beat.data, beat.first ? " first" : "", beat.last ? " last" : "");
    offered = int'(beat.cycle) > accept_cycle[p] + 1 ? int'(beat.cycle) : accept_cycle[p] + 1;
    accept_cycle[p] = int'(cycle);
    beats_accepted[p]++;

    if (beat.paced && last_reset_cycle < offered && int'(cycle) > offered + 1)
      fail($sformatf("ingress port %0d: a beat offered in cycle %0d at one sample a tick waited %0d cycles for ig_ready",
                     p, offered, int'(cycle) - offered));

    // configuration packets and their execution cycles
    if (p == 0) begin
      if (beat.first) begin
        config_open = beat.data[31:28] == CONFIG_FLOW && !beat.last;
        config_tag = beat.data[15:0];
      end else if (beat.last && config_open) begin
        if (!exec_cycle_of_tag.exists(int'(config_tag)))
          exec_cycle_of_tag[int'(config_tag)] = int'(cycle) + 1;
        config_open = 0;
      end
    end
  endtask

  // EGRESS CHECKS
  task automatic note_missing(input int o, input int index, input string reason);
    expected_sample_t sample;
    sample = expected_samples[o][index];
    missed_due_cycles.push_back(int'(sample.due_cycle));
    fail($sformatf("egress port %0d: sample due at tick %0d (cycle %0d, value %h) %s",
                   o, sample.due, sample.due_cycle, sample.value, reason));
  endtask

  task automatic take_header(input int o, input logic [31:0] data);
    logic [27:0] due;
    int          index;
    bit          found;

    due = data[27:0];
    if (data[31:28] != 4'(o)) begin
      fail($sformatf("egress port %0d: burst header names output %0d (%h)", o, data[31:28], data));
      open_kind[o] = 1;
      burst_index[o] = 0;
      burst_due[o] = due;
      burst_period[o] = 0;
      return;
    end

    // Samples ahead of the burst may only be missing inside a stall window
    found = 0;
    index = expected_next[o];
    while (index < expected_samples[o].size() && !found) begin
      if (expected_samples[o][index].first && expected_samples[o][index].due == due) begin
        found = 1;
      end else if (expected_samples[o][index].in_window) begin
        skipped[o]++;
        missed_due_cycles.push_back(int'(expected_samples[o][index].due_cycle));
        index++;
      end else begin
        break;
      end
    end
    if (!found) begin
      if (index < expected_samples[o].size())
        fail($sformatf("egress port %0d: burst header due at tick %0d, but the next expected sample is due at tick %0d (first %0d)",
                       o, due, expected_samples[o][index].due, expected_samples[o][index].first));
      else
        fail($sformatf("egress port %0d: burst header due at tick %0d, with no such burst expected", o, due));
    end
    expected_next[o] = index;

    open_kind[o] = 1;
    burst_index[o] = 0;
    burst_due[o] = due;
    burst_period[o] = 0;
    if (found && !expected_samples[o][index].last && index + 1 < expected_samples[o].size())
      burst_period[o] = expected_samples[o][index + 1].due - expected_samples[o][index].due;
  endtask

  task automatic take_sample(input int o, input logic last, input logic [31:0] data);
    expected_sample_t sample;
    logic [27:0]      due;
    int               latency;

    due = burst_due[o] + 28'(burst_index[o]) * burst_period[o];
    burst_index[o]++;
    if (last)
      open_kind[o] = 0;

    if (expected_next[o] >= expected_samples[o].size()) begin
      fail($sformatf("egress port %0d: sample %h due at tick %0d, beyond the expected samples", o, data, due));
      return;
    end
    sample = expected_samples[o][expected_next[o]];

    if (sample.due != due || (burst_index[o] > 1 && sample.first)) begin
      note_missing(o, expected_next[o], $sformatf("was expected where a sample due at tick %0d came", due));
      return;
    end
    expected_next[o]++;
    delivered[o]++;

    if (data !== sample.value) begin
      missed_due_cycles.push_back(int'(sample.due_cycle));
      fail($sformatf("egress port %0d: sample due at tick %0d is %h, expected %h", o, due, data, sample.value));
    end
    if (last && !sample.last && !sample.in_window)
      fail($sformatf("egress port %0d: burst ends at the sample due at tick %0d, expected to go on", o, due));
    if (!last && sample.last)
      fail($sformatf("egress port %0d: burst goes on after the sample due at tick %0d, expected to end", o, due));

    // latency from the first cycle of the due tick
    latency = int'(cycle) - int'(sample.due_cycle);
    if (latency < LATENCY_FLOOR)
      fail($sformatf("egress port %0d: sample due at tick %0d (cycle %0d) taken after %0d cycles, before it can be mixed",
                     o, due, sample.due_cycle, latency));
    if (last_ready_low[o] < int'(sample.due_cycle)) begin
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("egress port %0d: sample due at tick %0d (cycle %0d) taken after %0d cycles, over the bound of %0d",
                       o, due, sample.due_cycle, latency, LATENCY_BOUND));
    end
  endtask

  task automatic take_answer(input logic [31:0] header, input logic last, input logic [31:0] data);
    expected_answer_t answer;

    open_kind[0] = 0;
    if (!last)
      fail($sformatf("egress port 0: answer tag %h runs past two beats", header[15:0]));
    if (expected_answers.size() == 0) begin
      fail($sformatf("egress port 0: answer tag %h status %0d data %h, with none expected", header[15:0], header[27:24], data));
      return;
    end
    answer = expected_answers.pop_front();
    answers_seen++;
    if (header[15:0] !== answer.tag || header[27:24] !== answer.status || data !== answer.data)
      fail($sformatf("egress port 0: answer tag %h status %0d data %h, expected tag %h status %0d data %h",
                     header[15:0], header[27:24], data, answer.tag, answer.status, answer.data));
    if (!answer_data_of_tag.exists(int'(header[15:0])))
      answer_data_of_tag[int'(header[15:0])] = data;
  endtask

  task automatic take_egress(input int o);
    logic        first;
    logic        last;
    logic [31:0] data;

    first = eg_first[o];
    last = eg_last[o];
    data = eg_data[32 * o +: 32];
    if (trace)
      $display("cycle %0d: egress port %0d takes %h%s%s", cycle, o, data, first ? " first" : "", last ? " last" : "");
    // unknown data in a sample still counts as a beat, so that one bad sample gives one error
    if ($isunknown({first, last}) || (first && $isunknown(data))) begin
      fail($sformatf("egress port %0d: beat taken with unknown bits (first %b last %b data %h)", o, first, last, data));
      return;
    end

    if (first) begin
      // A time restart may leave a sample burst without its last beat, where the model's records show it
      if (open_kind[o] == 1 && expected_next[o] < expected_samples[o].size() && expected_samples[o][expected_next[o]].after_restart) begin
        $display("note: cycle %0d: egress port %0d: a burst left open by a time restart ends at header %h", cycle, o, data);
        open_kind[o] = 0;
      end
      if (open_kind[o] != 0)
        fail($sformatf("egress port %0d: header %h inside an open burst", o, data));
      if (last)
        fail($sformatf("egress port %0d: header %h carries last", o, data));
      if (o == 0 && data[31:28] == CONFIG_FLOW) begin
        open_kind[o] = 2;
        answer_header = data;
      end else begin
        take_header(o, data);
      end
    end else begin
      case (open_kind[o])
        0: fail($sformatf("egress port %0d: beat %h outside a burst", o, data));
        1: take_sample(o, last, data);
        default: take_answer(answer_header, last, data);
      endcase
    end
  endtask

  // Measurement window of the workload, from the busy counter's clear to its read
  function automatic int exec_window_start();
    return exec_cycle_of_tag.exists(int'(TAG_BUSY_CLEAR)) ? exec_cycle_of_tag[int'(TAG_BUSY_CLEAR)] : 0;
  endfunction

  function automatic int exec_window_end();
    return exec_cycle_of_tag.exists(int'(TAG_BUSY_READ)) ? exec_cycle_of_tag[int'(TAG_BUSY_READ)] : 32'h7fffffff;
  endfunction

  // PER-CYCLE CHECKS
  // Outputs are judged 1 ps before the rising edge that ends the cycle, when every input of the cycle has settled
  task automatic check_cycle();
    bit in_reset;

    in_reset = core_reset_history != 3'b000;
    if (in_reset)
      last_reset_cycle = int'(cycle);

    // reset
    if (cycle > 0) begin
      if (in_reset && ig_ready !== 8'h00)
        fail($sformatf("ig_ready is %b while the core is in reset", ig_ready));
      if (in_reset && eg_valid !== 8'h00)
        fail($sformatf("eg_valid is %b while the core is in reset", eg_valid));
      if (!in_reset && was_in_reset && ig_ready !== 8'hff)
        fail($sformatf("ig_ready is %b in the first cycle out of reset", ig_ready));
      if (!in_reset && $isunknown({ig_ready, eg_valid}))
        fail($sformatf("ig_ready %b or eg_valid %b unknown", ig_ready, eg_valid));
    end
    was_in_reset = in_reset;

    // core reset drops open bursts
    if (in_reset) begin
      for (int o = 0; o < PORTS; o++) begin
        open_kind[o] = 0;
        held_valid[o] = 0;
      end
      config_open = 0;
    end

    for (int p = 0; p < PORTS; p++)
      if (ig_valid[p] && ig_ready[p] === 1'b1)
        take_ingress(p);

    for (int o = 0; o < PORTS; o++) begin
      if (!eg_ready[o])
        last_ready_low[o] = int'(cycle);

      // an offered beat is held until taken
      if (held_valid[o] && !in_reset)
        if (eg_valid[o] !== 1'b1 || eg_first[o] !== held_first[o] || eg_last[o] !== held_last[o] || eg_data[32 * o +: 32] !== held_data[o])
          fail($sformatf("egress port %0d: beat %h withdrawn or changed to %h before it was taken", o, held_data[o], eg_data[32 * o +: 32]));

      if (!in_reset && eg_valid[o] === 1'b1 && eg_ready[o])
        take_egress(o);

      held_valid[o] = !in_reset && eg_valid[o] === 1'b1 && !eg_ready[o];
      held_first[o] = eg_first[o];
      held_last[o] = eg_last[o];
      held_data[o] = eg_data[32 * o +: 32];
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    int          missing;
    longint      late_total;
    longint      busy_reads;
    int          window_cycles;
    int          window_start;
    int          window_end;
    longint      misses;
    bit          have_counters;

    // every expected sample that was due well before the end must have come
    missing = 0;
    for (int o = 0; o < PORTS; o++)
      for (int i = expected_next[o]; i < expected_samples[o].size(); i++)
        if (int'(expected_samples[o][i].due_cycle) + LATENCY_BOUND < int'(end_cycle)) begin
          if (expected_samples[o][i].in_window) begin
            skipped[o]++;
            missed_due_cycles.push_back(int'(expected_samples[o][i].due_cycle));
          end else begin
            missing++;
            if (missing <= 10)
              note_missing(o, i, "never came");
            else
              missed_due_cycles.push_back(int'(expected_samples[o][i].due_cycle));
          end
        end
    if (missing > 10)
      fail($sformatf("%0d expected samples never came in all", missing));
    if (expected_answers.size() > 0)
      fail($sformatf("%0d expected answers never came, the first with tag %h", expected_answers.size(), expected_answers[0].tag));

    for (int o = 0; o < PORTS; o++)
      $display("output %0d: %0d samples delivered, %0d expected, %0d missing in stall windows",
               o, delivered[o], expected_samples[o].size(), skipped[o]);
    $display("answers: %0d delivered", answers_seen);
    $display("ingress beats taken: %0d %0d %0d %0d %0d %0d %0d %0d", beats_accepted[0], beats_accepted[1], beats_accepted[2],
             beats_accepted[3], beats_accepted[4], beats_accepted[5], beats_accepted[6], beats_accepted[7]);

    // workload figures
    if (exec_cycle_of_tag.exists(int'(TAG_BUSY_CLEAR)) || exec_cycle_of_tag.exists(int'(TAG_BUSY_READ)) || test_name == "workload") begin
      window_start = exec_window_start();
      window_end = exec_window_end();
      window_cycles = window_end - window_start - 1;
      if (!exec_cycle_of_tag.exists(int'(TAG_BUSY_CLEAR)) || !exec_cycle_of_tag.exists(int'(TAG_BUSY_READ)) || window_cycles <= 0)
        fail("the busy window needs the READ_COUNT clear and read, tags B0B0 and B0B1, in that order");
      else if (!answer_data_of_tag.exists(int'(TAG_BUSY_READ)))
        fail("no answer came to the READ_COUNT read, tag B0B1");
      else begin
        busy_reads = longint'(answer_data_of_tag[int'(TAG_BUSY_READ)]);
        if ((100 * busy_reads) % (8 * window_cycles) == 0)
          $display("FIGURE bank_read_busy_pct %0d", (100 * busy_reads) / (8 * window_cycles));
        else
          $display("FIGURE bank_read_busy_pct %0.2f", 100.0 * busy_reads / (8.0 * window_cycles));
        $display("busy window: cycles %0d to %0d, %0d reads", window_start, window_end, busy_reads);
        $display("FIGURE sustained_start_ns %0.3f", CORE_PERIOD_NS * (real'(window_start) - 0.5));
        $display("FIGURE sustained_end_ns %0.3f", CORE_PERIOD_NS * (real'(window_end) - 0.5));
      end

      have_counters = 1;
      late_total = 0;
      for (int n = 0; n < 32; n++)
        if (answer_data_of_tag.exists(int'(TAG_DROP_BASE) + n))
          late_total += longint'(answer_data_of_tag[int'(TAG_DROP_BASE) + n]);
        else
          have_counters = 0;
      misses = 0;
      foreach (missed_due_cycles[i])
        if (missed_due_cycles[i] >= window_start && missed_due_cycles[i] <= window_end)
          misses++;
      if (!have_counters)
        fail("the underrun count needs answers to all 32 LATE and EXPIRED reads, tags C000 to C01F");
      else
        $display("FIGURE egress_underruns %0d", misses + late_total);
    end

    if (latency_samples == 0)
      $display("no sample came with eg_ready high since its due tick, so the latency maximum is 0");
    if (test_name == "workload" && latency_samples == 0)
      fail("the workload delivered no sample to measure latency on");
    $display("FIGURE due_latency_max_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", end_cycle);
  endtask

  // MAIN
  initial begin
    real period_ns;

    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    eg_ready = 8'hff;
    ig_valid = 8'h00;
    ig_first = 8'h00;
    ig_last = 8'h00;
    ig_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    error_count = 0;
    end_cycle = 0;
    ref_epoch = 1'b0;
    core_reset_history = 3'b111;
    was_in_reset = 1;
    last_reset_cycle = 0;
    control_next = 0;
    config_open = 0;
    config_tag = '0;
    answers_seen = 0;
    latency_max = 0;
    latency_samples = 0;
    for (int p = 0; p < PORTS; p++) begin
      accept_cycle[p] = -2;
      beats_accepted[p] = 0;
      expected_next[p] = 0;
      open_kind[p] = 0;
      burst_due[p] = '0;
      burst_period[p] = '0;
      burst_index[p] = 0;
      last_ready_low[p] = -1;
      held_valid[p] = 0;
      delivered[p] = 0;
      skipped[p] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 0.99 * CORE_PERIOD_NS || period_ns > 1.01 * CORE_PERIOD_NS))
      fail($sformatf("+period_ns=%f is not the case files' clk_core period of %f ns", period_ns, CORE_PERIOD_NS));

    read_stimulus({"tests/cases/", test_name, "/stim.memh"});
    read_expected({"tests/cases/", test_name, "/expect.memh"});
    $display("case %s: %0d cycles, %0d control events, %0d epochs, %0d answers expected",
             test_name, end_cycle, control_events.size(), epoch_edges.size(), expected_answers.size());
    if (error_count > 0) begin
      $display("BENCH FAIL: the case files of %s could not be read", test_name);
      $finish;
    end
    fork
      drive_epochs();
      watch();
    join_none

    // cycle 0 takes its inputs at 1 ps, cycle j at 1 ps after rising edge j - 1
    #1ps;
    forever begin
      apply_inputs(cycle);
      core_reset_history = {core_reset_history[1:0], !rst_core_n};
      if (cycle == 0)
        #6664ps;
      else
        #13330ps;
      check_cycle();
      if (cycle >= end_cycle)
        break;
      #2ps;
      cycle++;
    end

    finish_run();
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
