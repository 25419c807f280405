// Configuration packets, register file, event counters and answers.
module xc_config_decoder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Packet beats from ingress port 0
  input  logic               cfg_valid,
  input  logic               cfg_first,
  input  logic               cfg_last,
  input  logic [31:0]        cfg_data,

  // Time base
  input  logic [31:0]        tick_count,
  input  logic               time_valid,
  output logic               time_load_valid,
  output logic [31:0]        time_load_value,     // held after the write until the restart

  // Output configuration
  output logic [7:0]         out_enable,
  output logic [7:0][1:0]    out_period_code,
  output logic [7:0][15:0]   out_burst_length,    // 0 and 1 given as 2
  output logic [7:0][15:0]   out_delay,
  output logic [7:0][1:0]    term_enable,
  output logic [7:0][1:0][3:0] term_flow,
  output logic [7:0][1:0][2:0] term_ratio,
  output logic [7:0][1:0][7:0] term_gain,

  // Event pulses
  input  logic [7:0]         malformed_pulse,
  input  logic [15:0]        late_pulse,
  input  logic [15:0]        expired_pulse,
  input  logic [7:0]         overrun_pulse,
  input  logic [3:0]         read_grants,

  // Answers to egress port 0
  output logic               answer_valid,
  output logic [31:0]        answer_header,
  output logic [31:0]        answer_data,
  input  logic               answer_taken
);

  import xc_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h44584301;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_NO_REGISTER = 4'd1;
  localparam logic [3:0] STATUS_REFUSED = 4'd2;
  localparam logic [3:0] STATUS_MALFORMED = 4'd3;

  // Counter slots
  localparam int MALFORMED_BASE = 0;
  localparam int LATE_BASE = 8;
  localparam int EXPIRED_BASE = 24;
  localparam int OVERRUN_BASE = 40;
  localparam int DROPPED_SLOT = 48;
  localparam int NUM_COUNTERS = 49;

  // PACKET STATE
  logic        busy_q;                // collecting a taken packet
  logic [1:0]  beats_q;               // beats so far, 3 means three or more
  logic [15:0] tag_q;
  logic        command_write_q;
  logic [11:0] command_address_q;

  logic        header_beat;
  logic        body_beat;
  logic        drop_header;
  logic        execute;

  assign header_beat = cfg_valid & cfg_first;
  assign body_beat = cfg_valid & ~cfg_first;
  assign drop_header = header_beat & answer_valid;
  assign execute = body_beat & cfg_last & busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      beats_q <= 2'd0;
    end else if (header_beat) begin
      busy_q <= ~answer_valid;
      beats_q <= 2'd1;
    end else if (body_beat) begin
      if (cfg_last) begin
        busy_q <= 1'b0;
      end
      if (beats_q != 2'd3) begin
        beats_q <= beats_q + 2'd1;
      end
    end
  end

  // Header and command words are read only while busy
  always_ff @(posedge clk) begin
    if (header_beat) begin
      tag_q <= cfg_data[15:0];
    end
    if (body_beat && beats_q == 2'd1) begin
      command_write_q <= cfg_data[31];
      command_address_q <= cfg_data[11:0];
    end
  end

  // COMMAND DECODE
  // A read ends on its command beat, so its address comes straight from the beat.
  logic        short_packet;
  logic        is_read;
  logic        is_write;
  logic        malformed;
  logic [11:0] address;
  logic [3:0]  offset;
  logic [2:0]  sel;
  logic        global_space;
  logic        output_space;
  logic        known;

  assign short_packet = beats_q == 2'd1;
  assign is_read = short_packet & ~cfg_data[31];
  assign is_write = (beats_q == 2'd2) & command_write_q;
  assign malformed = ~is_read & ~is_write;
  assign address = short_packet ? cfg_data[11:0] : command_address_q;
  assign offset = address[3:0];
  assign sel = address[6:4];
  assign global_space = address[11:4] == 8'h00;
  assign output_space = address[11:7] == 5'b00010;
  assign known = (global_space & (offset != 4'h6) & (offset != 4'h7)) | (output_space & (offset <= 4'h8));

  // CONFIGURATION REGISTERS
  logic [7:0]            enable_q;
  logic [7:0][1:0]       period_q;
  logic [7:0][15:0]      burst_q;
  logic [7:0][15:0]      delay_q;
  logic [7:0][1:0][15:0] term_q;      // {gain, ratio, flow, enable}
  logic [31:0]           time_load_q;

  // Write data as each register keeps it
  logic        write_enable_bit;
  logic [1:0]  write_period;
  logic [15:0] write_burst;
  logic [15:0] write_delay;
  logic [15:0] write_term;

  assign write_enable_bit = cfg_data[0];
  assign write_period = cfg_data[5:4];
  assign write_burst = cfg_data[31:16];
  assign write_delay = cfg_data[15:0];
  assign write_term = {cfg_data[23:16], cfg_data[10:8], cfg_data[7:4], cfg_data[0]};

  // Acceptance of a write
  logic        running;
  logic        term_fields_same;
  logic        ctrl_ok;
  logic        delay_ok;
  logic        term_ok;
  logic        counter_address;
  logic        refused;

  assign running = enable_q[sel];
  assign term_fields_same = write_term[7:0] == term_q[sel][offset[0]][7:0];
  assign ctrl_ok = (write_period != 2'd3) & ~(running & write_enable_bit);
  assign delay_ok = ~running;
  assign term_ok = (cfg_data[10:8] <= SKIP_4) & (~running | term_fields_same);
  assign counter_address = global_space ? (offset == 4'h4 || offset == 4'h5 || offset[3]) : (offset >= 4'h4);

  always_comb begin
    refused = 1'b0;
    if (global_space) begin
      refused = offset <= 4'h2;
    end else begin
      case (offset)
        4'h0: refused = ~ctrl_ok;
        4'h1: refused = ~delay_ok;
        4'h2: refused = ~term_ok;
        4'h3: refused = ~term_ok;
        default: refused = 1'b0;
      endcase
    end
  end

  logic        write_done;
  logic        output_write;
  logic [3:0]  status;

  assign write_done = execute & is_write & known & ~refused;
  assign output_write = write_done & output_space;
  // Decoded from the held command alone to keep the restart path short
  assign time_load_valid = execute & is_write & (command_address_q == 12'h003);

  always_comb begin
    if (malformed) begin
      status = STATUS_MALFORMED;
    end else if (!known) begin
      status = STATUS_NO_REGISTER;
    end else if (is_write && refused) begin
      status = STATUS_REFUSED;
    end else begin
      status = STATUS_DONE;
    end
  end

  // Register writes through per-register clock gates. The gates also open
  // while reset is asserted, so that every gated register sees clock edges
  // under reset even from a start state in which the reset never falls.
  logic        reset_open;
  logic        time_load_clk;

  assign reset_open = ~rst_n;

  xc_clock_gate u_time_load_gate (
    .clk       (clk),
    .enable    (time_load_valid | reset_open),
    .scan_en   (scan_en),
    .gated_clk (time_load_clk)
  );

  always_ff @(posedge time_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load_q <= 32'd0;
    end else begin
      time_load_q <= cfg_data;
    end
  end

  assign time_load_value = time_load_valid ? cfg_data : time_load_q;

  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    logic [3:0] write_register;
    logic       ctrl_clk;
    logic       delay_clk;
    logic [1:0] term_clk;
    logic       enable_reg_q;
    logic [1:0] period_reg_q;
    logic [15:0] burst_reg_q;
    logic [15:0] delay_reg_q;

    assign write_register[0] = output_write & (sel == o) & (offset == 4'h0);
    assign write_register[1] = output_write & (sel == o) & (offset == 4'h1);
    assign write_register[2] = output_write & (sel == o) & (offset == 4'h2);
    assign write_register[3] = output_write & (sel == o) & (offset == 4'h3);

    xc_clock_gate u_ctrl_gate (
      .clk       (clk),
      .enable    (write_register[0] | reset_open),
      .scan_en   (scan_en),
      .gated_clk (ctrl_clk)
    );

    xc_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (write_register[1] | reset_open),
      .scan_en   (scan_en),
      .gated_clk (delay_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_reg_q <= 1'b0;
        period_reg_q <= 2'd0;
        burst_reg_q <= 16'd0;
      end else begin
        enable_reg_q <= write_enable_bit;
        period_reg_q <= write_period;
        burst_reg_q <= write_burst;
      end
    end

    assign enable_q[o] = enable_reg_q;
    assign period_q[o] = period_reg_q;
    assign burst_q[o] = burst_reg_q;

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_reg_q <= 16'd0;
      end else begin
        delay_reg_q <= write_delay;
      end
    end

    assign delay_q[o] = delay_reg_q;

    for (genvar i = 0; i < 2; i++) begin : g_term
      logic [15:0] term_reg_q;

      xc_clock_gate u_term_gate (
        .clk       (clk),
        .enable    (write_register[2 + i] | reset_open),
        .scan_en   (scan_en),
        .gated_clk (term_clk[i])
      );

      always_ff @(posedge term_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          term_reg_q <= 16'd0;
        end else begin
          term_reg_q <= write_term;
        end
      end

      assign term_q[o][i] = term_reg_q;

      assign term_enable[o][i] = term_q[o][i][0];
      assign term_flow[o][i] = term_q[o][i][4:1];
      assign term_ratio[o][i] = term_q[o][i][7:5];
      assign term_gain[o][i] = term_q[o][i][15:8];
    end

    assign out_enable[o] = enable_q[o];
    assign out_period_code[o] = period_q[o];
    assign out_burst_length[o] = (burst_q[o][15:1] == 15'd0) ? 16'd2 : burst_q[o];
    assign out_delay[o] = delay_q[o];
  end

  // EVENT COUNTERS
  // A clear wins over an event in the same cycle, so a read after a clear
  // counts from the cycle after the clear executed.
  logic [NUM_COUNTERS-1:0]       event_pulse;
  logic [NUM_COUNTERS-1:0]       clear;
  logic [NUM_COUNTERS-1:0][15:0] count_q;
  logic [31:0]                   read_count_q;
  logic                          counter_write;
  logic                          clear_read_count;

  assign event_pulse = {drop_header, overrun_pulse, expired_pulse, late_pulse, malformed_pulse};
  assign counter_write = write_done & counter_address;
  assign clear_read_count = counter_write & global_space & (offset == 4'h4);

  always_comb begin
    clear = '0;
    if (counter_write) begin
      if (global_space) begin
        clear[DROPPED_SLOT] = offset == 4'h5;
        clear[MALFORMED_BASE + 32'(offset[2:0])] = offset[3];
      end else begin
        clear[LATE_BASE + 2 * 32'(sel)] = offset == 4'h4;
        clear[EXPIRED_BASE + 2 * 32'(sel)] = offset == 4'h5;
        clear[LATE_BASE + 2 * 32'(sel) + 1] = offset == 4'h6;
        clear[EXPIRED_BASE + 2 * 32'(sel) + 1] = offset == 4'h7;
        clear[OVERRUN_BASE + 32'(sel)] = offset == 4'h8;
      end
    end
  end

  // One gate per counter, opened by a clear or by an event below saturation.
  // It also opens while reset is asserted, as the register gates do.
  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_counter
    logic        count_clk;
    logic [15:0] count_reg_q;

    xc_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (clear[n] | (event_pulse[n] & (count_reg_q != 16'hffff)) | reset_open),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_reg_q <= 16'd0;
      end else if (clear[n]) begin
        count_reg_q <= 16'd0;
      end else begin
        count_reg_q <= count_reg_q + 16'd1;
      end
    end

    assign count_q[n] = count_reg_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count_q <= 32'd0;
    end else if (clear_read_count) begin
      read_count_q <= 32'd0;
    end else begin
      read_count_q <= read_count_q + 32'(read_grants);
    end
  end

  // READ VALUE
  logic [31:0] global_value;
  logic [31:0] output_value;
  logic [31:0] written_value;
  logic [31:0] result;

  always_comb begin
    case (offset)
      4'h0: global_value = ID_VALUE;
      4'h1: global_value = {31'd0, time_valid};
      4'h2: global_value = tick_count;
      4'h3: global_value = time_load_q;
      4'h4: global_value = read_count_q;
      4'h5: global_value = {16'd0, count_q[DROPPED_SLOT]};
      4'h6: global_value = 32'd0;
      4'h7: global_value = 32'd0;
      default: global_value = {16'd0, count_q[MALFORMED_BASE + 32'(offset[2:0])]};
    endcase
  end

  always_comb begin
    case (offset)
      4'h0: output_value = {burst_q[sel], 10'd0, period_q[sel], 3'd0, enable_q[sel]};
      4'h1: output_value = {16'd0, delay_q[sel]};
      4'h2: output_value = {8'd0, term_q[sel][0][15:8], 5'd0, term_q[sel][0][7:1], 3'd0, term_q[sel][0][0]};
      4'h3: output_value = {8'd0, term_q[sel][1][15:8], 5'd0, term_q[sel][1][7:1], 3'd0, term_q[sel][1][0]};
      4'h4: output_value = {16'd0, count_q[LATE_BASE + 2 * 32'(sel)]};
      4'h5: output_value = {16'd0, count_q[EXPIRED_BASE + 2 * 32'(sel)]};
      4'h6: output_value = {16'd0, count_q[LATE_BASE + 2 * 32'(sel) + 1]};
      4'h7: output_value = {16'd0, count_q[EXPIRED_BASE + 2 * 32'(sel) + 1]};
      default: output_value = {16'd0, count_q[OVERRUN_BASE + 32'(sel)]};
    endcase
  end

  // Value after an accepted write, with unused bits at 0
  always_comb begin
    written_value = 32'd0;
    if (global_space) begin
      if (offset == 4'h3) begin
        written_value = cfg_data;
      end
    end else begin
      case (offset)
        4'h0: written_value = {write_burst, 10'd0, write_period, 3'd0, write_enable_bit};
        4'h1: written_value = {16'd0, write_delay};
        4'h2: written_value = {8'd0, cfg_data[23:16], 5'd0, cfg_data[10:4], 3'd0, write_enable_bit};
        4'h3: written_value = {8'd0, cfg_data[23:16], 5'd0, cfg_data[10:4], 3'd0, write_enable_bit};
        default: written_value = 32'd0;
      endcase
    end
  end

  always_comb begin
    if (malformed || !known) begin
      result = 32'd0;
    end else if (write_done) begin
      result = written_value;
    end else if (global_space) begin
      result = global_value;
    end else begin
      result = output_value;
    end
  end

  // ANSWER
  logic        answer_valid_q;
  logic [31:0] answer_header_q;
  logic [31:0] answer_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else begin
      assert (!(execute && answer_valid_q)) else $error("packet executed while an answer waits");
      assert (!(answer_taken && !answer_valid_q)) else $error("answer taken while none waits");
      assert (!(header_beat && cfg_last)) else $error("configuration header with last set");
      if (execute) begin
        answer_valid_q <= 1'b1;
      end else if (answer_taken) begin
        answer_valid_q <= 1'b0;
      end
    end
  end

  // Answer words are read only while the answer is valid
  always_ff @(posedge clk) begin
    if (execute) begin
      answer_header_q <= {4'hf, status, 8'd0, tag_q};
      answer_data_q <= result;
    end
  end

  assign answer_valid = answer_valid_q;
  assign answer_header = answer_header_q;
  assign answer_data = answer_data_q;

endmodule
