// Dargaville-XC IF sample cross-connect, top level.
module dargaville_xc #(
  parameter int READ_AHEAD_DEPTH = 4
) (
  // Ingress
  input  logic [7:0]   ig_valid,
  output logic [7:0]   ig_ready,
  input  logic [7:0]   ig_first,
  input  logic [7:0]   ig_last,
  input  logic [255:0] ig_data,

  // Egress
  output logic [7:0]   eg_valid,
  input  logic [7:0]   eg_ready,
  output logic [7:0]   eg_first,
  output logic [7:0]   eg_last,
  output logic [255:0] eg_data,

  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_ref,
  input  logic         ref_epoch,
  input  logic         rst_core_n,
  input  logic         rst_ref_n,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,       // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  import xc_pkg::*;

  // RESETS
  logic rst_n;
  logic ref_rst_n;

  xc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  xc_reset_sync u_ref_reset_sync (
    .clk       (clk_ref),
    .rst_in_n  (rst_ref_n),
    .test_mode (test_mode),
    .rst_out_n (ref_rst_n)
  );

  // TIME BASE
  logic        epoch_level;
  logic [2:0]  slot;
  logic        phase;
  logic [31:0] tick_count;
  logic        time_valid;
  logic        time_restart;
  logic        write_gen;
  logic        time_load_valid;
  logic [31:0] time_load_value;

  xc_epoch_stretch u_epoch_stretch (
    .clk_ref     (clk_ref),
    .rst_ref_n   (ref_rst_n),
    .ref_epoch   (ref_epoch),
    .epoch_level (epoch_level)
  );

  xc_time_base u_time_base (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .epoch_level     (epoch_level),
    .time_load_valid (time_load_valid),
    .time_load_value (time_load_value),
    .slot            (slot),
    .phase           (phase),
    .tick_count      (tick_count),
    .time_valid      (time_valid),
    .time_restart    (time_restart),
    .write_gen       (write_gen)
  );

  // INGRESS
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
  logic [NUM_PORTS-1:0]              malformed_pulse;
  logic [NUM_FLOWS-1:0]              flow_started;
  logic [NUM_FLOWS-1:0][TS_BITS-1:0] flow_high_water;
  logic [NUM_FLOWS-1:0][7:0]         flow_high_water_low;
  logic [NUM_FLOWS-1:0]              new_run_flows;
  logic [4:0][NUM_FLOWS-1:0]         new_run_history;
  logic                              cfg_valid;
  logic                              cfg_first;
  logic                              cfg_last;
  logic [31:0]                       cfg_data;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    // Only port 0 carries configuration packets, the others tie these to 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic        port_cfg_valid;
    logic        port_cfg_first;
    logic        port_cfg_last;
    logic [31:0] port_cfg_data;
    /* verilator lint_on UNUSEDSIGNAL */

    xc_ingress_aligner #(
      .PORT (p)
    ) u_aligner (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .ig_valid        (ig_valid[p]),
      .ig_ready        (ig_ready[p]),
      .ig_first        (ig_first[p]),
      .ig_last         (ig_last[p]),
      .ig_data         (ig_data[32*p +: 32]),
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
      .cfg_valid       (port_cfg_valid),
      .cfg_first       (port_cfg_first),
      .cfg_last        (port_cfg_last),
      .cfg_data        (port_cfg_data),
      .malformed_pulse (malformed_pulse[p])
    );

    if (p == 0) begin : g_config_port
      assign cfg_valid = port_cfg_valid;
      assign cfg_first = port_cfg_first;
      assign cfg_last = port_cfg_last;
      assign cfg_data = port_cfg_data;
    end
  end

  // WRITE PATH
  logic [NUM_BANKS-1:0]              bank_wr_valid;
  logic [NUM_BANKS-1:0][3:0]         bank_wr_flow;
  logic [NUM_BANKS-1:0][RING_BITS-1:0] bank_wr_ts;
  logic [NUM_BANKS-1:0][31:0]        bank_wr_data;
  logic [NUM_BANKS-1:0]              bank_wr_gen;
  logic [NUM_BANKS-1:0]              bank_wr_own;

  xc_write_rotation u_write_rotation (
    .clk           (clk_core),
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

  // FLOW TABLE
  logic [NUM_BANKS-1:0]              comp_valid;
  logic [NUM_BANKS-1:0][3:0]         comp_flow;
  logic [NUM_BANKS-1:0][RING_BITS-1:0] comp_ts;
  logic [NUM_BANKS-1:0]              comp_gen;
  logic [NUM_FLOWS-1:0][7:0]         flow_run_length;

  xc_flow_table u_flow_table (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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

  // RING BANKS
  logic [NUM_BANKS-1:0]        gnt_valid;
  logic [NUM_BANKS-1:0][8:0]   gnt_row;
  logic [NUM_BANKS-1:0][2:0]   gnt_output;
  logic [NUM_BANKS-1:0]        gnt_term;
  logic [NUM_BANKS-1:0][7:0]   gnt_tag;
  logic [NUM_BANKS-1:0]        gnt_gen;
  logic [NUM_BANKS-1:0][31:0]  capture;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    xc_ring_bank u_ring_bank (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .wr_valid   (bank_wr_valid[b]),
      .wr_flow    (bank_wr_flow[b]),
      .wr_ts      (bank_wr_ts[b]),
      .wr_data    (bank_wr_data[b]),
      .wr_gen     (bank_wr_gen[b]),
      .wr_own     (bank_wr_own[b]),
      .gnt_valid  (gnt_valid[b]),
      .gnt_row    (gnt_row[b]),
      .capture_q  (capture[b]),
      .comp_valid (comp_valid[b]),
      .comp_flow  (comp_flow[b]),
      .comp_ts    (comp_ts[b]),
      .comp_gen   (comp_gen[b])
    );
  end

  // CONFIGURATION
  logic [NUM_OUTPUTS-1:0]                out_enable;
  logic [NUM_OUTPUTS-1:0][1:0]           out_period_code;
  logic [NUM_OUTPUTS-1:0][15:0]          out_burst_length;
  logic [NUM_OUTPUTS-1:0][15:0]          out_delay;
  logic [NUM_OUTPUTS-1:0][1:0]           term_enable;
  logic [NUM_OUTPUTS-1:0][1:0][3:0]      term_flow;
  logic [NUM_OUTPUTS-1:0][1:0][2:0]      term_ratio;
  logic [NUM_OUTPUTS-1:0][1:0][7:0]      term_gain;
  logic [NUM_TERMS-1:0]                  late_pulse;
  logic [NUM_TERMS-1:0]                  cancel_pulse;
  logic [NUM_TERMS-1:0]                  late_count_pulse;
  logic [NUM_TERMS-1:0]                  expired_pulse;
  logic [NUM_OUTPUTS-1:0]                overrun_pulse;
  logic [3:0]                            read_grants;
  logic                                  answer_valid;
  logic [31:0]                           answer_header;
  logic [31:0]                           answer_data;
  logic                                  answer_taken;

  xc_config_decoder u_config_decoder (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_first        (cfg_first),
    .cfg_last         (cfg_last),
    .cfg_data         (cfg_data),
    .tick_count       (tick_count),
    .time_valid       (time_valid),
    .time_load_valid  (time_load_valid),
    .time_load_value  (time_load_value),
    .out_enable       (out_enable),
    .out_period_code  (out_period_code),
    .out_burst_length (out_burst_length),
    .out_delay        (out_delay),
    .term_enable      (term_enable),
    .term_flow        (term_flow),
    .term_ratio       (term_ratio),
    .term_gain        (term_gain),
    .malformed_pulse  (malformed_pulse),
    .late_pulse       (late_count_pulse),
    .expired_pulse    (expired_pulse),
    .overrun_pulse    (overrun_pulse),
    .read_grants      (read_grants),
    .answer_valid     (answer_valid),
    .answer_header    (answer_header),
    .answer_data      (answer_data),
    .answer_taken     (answer_taken)
  );

  // READ SCHEDULER
  logic [NUM_OUTPUTS-1:0]                   start_valid;
  logic [NUM_OUTPUTS-1:0][31:0]             start_due;
  logic [NUM_OUTPUTS-1:0][1:0][TS_BITS-1:0] start_ts;
  logic [NUM_OUTPUTS-1:0][1:0][1:0]         start_phase;
  logic [NUM_OUTPUTS-1:0]                   running;
  logic [NUM_OUTPUTS-1:0]                   read_gen;

  xc_read_scheduler #(
    .READ_AHEAD_DEPTH (READ_AHEAD_DEPTH)
  ) u_read_scheduler (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .phase           (phase),
    .tick_count      (tick_count),
    .time_valid      (time_valid),
    .time_restart    (time_restart),
    .start_valid     (start_valid),
    .start_due       (start_due),
    .start_ts        (start_ts),
    .start_phase     (start_phase),
    .running         (running),
    .read_gen        (read_gen),
    .term_enable     (term_enable),
    .term_flow       (term_flow),
    .term_ratio      (term_ratio),
    .out_period_code (out_period_code),
    .flow_started    (flow_started),
    .flow_high_water (flow_high_water),
    .flow_run_length (flow_run_length),
    .gnt_valid       (gnt_valid),
    .gnt_row         (gnt_row),
    .gnt_output      (gnt_output),
    .gnt_term        (gnt_term),
    .gnt_tag         (gnt_tag),
    .gnt_gen         (gnt_gen),
    .late_pulse      (late_pulse),
    .expired_pulse   (expired_pulse),
    .read_grants     (read_grants)
  );

  // READ CROSSBAR
  logic [NUM_OUTPUTS-1:0]       arrive_valid;
  logic [NUM_OUTPUTS-1:0]       arrive_term;
  logic [NUM_OUTPUTS-1:0][7:0]  arrive_tag;
  logic [NUM_OUTPUTS-1:0]       arrive_gen;
  logic [NUM_OUTPUTS-1:0][31:0] arrive_data;

  logic [NUM_BANKS-1:0][3:0] gnt_flow;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_grant_flow
    assign gnt_flow[b] = gnt_row[b][8:5];
  end

  xc_read_crossbar u_read_crossbar (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .phase        (phase),
    .gnt_valid    (gnt_valid),
    .gnt_flow     (gnt_flow),
    .gnt_output   (gnt_output),
    .gnt_term     (gnt_term),
    .gnt_tag      (gnt_tag),
    .gnt_gen      (gnt_gen),
    .capture      (capture),
    .new_run_history (new_run_history),
    .cancel_pulse (cancel_pulse),
    .arrive_valid (arrive_valid),
    .arrive_term  (arrive_term),
    .arrive_tag   (arrive_tag),
    .arrive_gen   (arrive_gen),
    .arrive_data  (arrive_data)
  );

  // Scheduler drops come in phase 0 and cancelled reads in phase 1, so the OR loses no count
  assign late_count_pulse = late_pulse | cancel_pulse;

  // OUTPUTS
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    logic             accept;
    logic [1:0]       pop;
    logic [1:0]       front_valid;
    logic [1:0][7:0]  front_tag;
    logic [1:0][31:0] front_data;
    logic             mix_valid;
    logic [1:0][31:0] mix_sample;
    logic [1:0][7:0]  mix_gain;
    logic             mix_first;
    logic             mix_last;
    logic [31:0]      hdr_data;
    logic             sample_valid;
    logic [31:0]      sample_data;
    logic             sample_first;
    logic             sample_last;
    /* verilator lint_off UNUSEDSIGNAL */
    logic             output_answer_taken;    // answers go out on port 0 alone
    /* verilator lint_on UNUSEDSIGNAL */

    xc_read_ahead_buffer #(
      .READ_AHEAD_DEPTH (READ_AHEAD_DEPTH)
    ) u_read_ahead_buffer (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .arrive_valid (arrive_valid[o]),
      .arrive_term  (arrive_term[o]),
      .arrive_tag   (arrive_tag[o]),
      .arrive_gen   (arrive_gen[o]),
      .arrive_data  (arrive_data[o]),
      .read_gen     (read_gen[o]),
      .accept       (accept),
      .pop          (pop),
      .front_valid  (front_valid),
      .front_tag    (front_tag),
      .front_data   (front_data)
    );

    xc_output_sequencer #(
      .OUTPUT (o)
    ) u_output_sequencer (
      .clk              (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .phase            (phase),
      .tick_count       (tick_count),
      .time_valid       (time_valid),
      .time_restart     (time_restart),
      .out_enable       (out_enable[o]),
      .out_period_code  (out_period_code[o]),
      .out_burst_length (out_burst_length[o]),
      .out_delay        (out_delay[o]),
      .term_enable      (term_enable[o]),
      .term_ratio       (term_ratio[o]),
      .term_gain        (term_gain[o]),
      .start_valid      (start_valid[o]),
      .start_due        (start_due[o]),
      .start_ts         (start_ts[o]),
      .start_phase      (start_phase[o]),
      .running          (running[o]),
      .read_gen         (read_gen[o]),
      .accept           (accept),
      .pop              (pop),
      .front_valid      (front_valid),
      .front_tag        (front_tag),
      .front_data       (front_data),
      .mix_valid        (mix_valid),
      .mix_sample       (mix_sample),
      .mix_gain         (mix_gain),
      .mix_first        (mix_first),
      .mix_last         (mix_last),
      .hdr_data         (hdr_data)
    );

    xc_mixer u_mixer (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .mix_valid    (mix_valid),
      .mix_sample   (mix_sample),
      .mix_gain     (mix_gain),
      .mix_first    (mix_first),
      .mix_last     (mix_last),
      .sample_valid (sample_valid),
      .sample_data  (sample_data),
      .sample_first (sample_first),
      .sample_last  (sample_last)
    );

    xc_egress_framer #(
      .OUTPUT (o)
    ) u_egress_framer (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .sample_valid  (sample_valid),
      .sample_data   (sample_data),
      .sample_first  (sample_first),
      .sample_last   (sample_last),
      .hdr_data      (hdr_data),
      .answer_valid  (answer_valid),
      .answer_header (answer_header),
      .answer_data   (answer_data),
      .answer_taken  (output_answer_taken),
      .eg_ready      (eg_ready[o]),
      .eg_valid      (eg_valid[o]),
      .eg_first      (eg_first[o]),
      .eg_last       (eg_last[o]),
      .eg_data       (eg_data[32*o +: 32]),
      .overrun_pulse (overrun_pulse[o])
    );

    if (o == 0) begin : g_answer_port
      assign answer_taken = output_answer_taken;
    end
  end

  // SCAN
  assign scan_out = 9'd0;

endmodule
