`timescale 1ns/1ps
module xc_control_tb;
  import xc_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h44584301;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk;
  logic rst_n;
  logic scan_en = 1'b0;
  int   cycle;
  int   errors = 0;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // DESIGN
  logic        epoch_level;
  logic [2:0]  slot;
  logic        phase;
  logic [31:0] tick_count;
  logic        time_valid;
  logic        time_restart;
  logic        write_gen;
  logic        time_load_valid;
  logic [31:0] time_load_value;

  logic        cfg_valid;
  logic        cfg_first;
  logic        cfg_last;
  logic [31:0] cfg_data;

  logic [NUM_OUTPUTS-1:0]           out_enable;
  logic [NUM_OUTPUTS-1:0][1:0]      out_period_code;
  logic [NUM_OUTPUTS-1:0][15:0]     out_burst_length;
  logic [NUM_OUTPUTS-1:0][15:0]     out_delay;
  logic [NUM_OUTPUTS-1:0][1:0]      term_enable;
  logic [NUM_OUTPUTS-1:0][1:0][3:0] term_flow;
  logic [NUM_OUTPUTS-1:0][1:0][2:0] term_ratio;
  logic [NUM_OUTPUTS-1:0][1:0][7:0] term_gain;

  logic [NUM_PORTS-1:0]   malformed_pulse;
  logic [NUM_TERMS-1:0]   late_pulse;
  logic [NUM_TERMS-1:0]   expired_pulse;
  logic [NUM_OUTPUTS-1:0] overrun_pulse;
  logic [3:0]             read_grants;

  logic        answer_valid;
  logic [31:0] answer_header;
  logic [31:0] answer_data;
  logic        answer_taken;

  xc_time_base u_time_base (
    .clk             (clk),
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

  xc_config_decoder u_config_decoder (
    .clk              (clk),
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
    .late_pulse       (late_pulse),
    .expired_pulse    (expired_pulse),
    .overrun_pulse    (overrun_pulse),
    .read_grants      (read_grants),
    .answer_valid     (answer_valid),
    .answer_header    (answer_header),
    .answer_data      (answer_data),
    .answer_taken     (answer_taken)
  );

  // DRIVERS
  // Inputs change on the falling edge, so every rising edge sees them settled.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR cycle %0d: %s is %h, expected %h", cycle, what, seen, expected);
      errors++;
    end
  endtask

  task automatic beat(input logic first, input logic last, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_first = first;
    cfg_last = last;
    cfg_data = data;
    step();
    cfg_valid = 1'b0;
    cfg_first = 1'b0;
    cfg_last = 1'b0;
  endtask

  task automatic header(input logic [15:0] tag);
    beat(1'b1, 1'b0, {4'hf, 12'h000, tag});
  endtask

  task automatic take_answer(input logic [15:0] tag, input logic [3:0] status, input logic [31:0] data);
    int waited = 0;
    while (!answer_valid && waited < 10) begin
      step();
      waited++;
    end
    check($sformatf("answer header of tag %h", tag), answer_header, {4'hf, status, 8'h00, tag});
    check($sformatf("answer data of tag %h", tag), answer_data, data);
    answer_taken = 1'b1;
    step();
    answer_taken = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] tag, input logic [11:0] address,
                               input logic [3:0] status, input logic [31:0] data);
    header(tag);
    beat(1'b0, 1'b1, {20'h00000, address});
    take_answer(tag, status, data);
  endtask

  task automatic write_register(input logic [15:0] tag, input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] status, input logic [31:0] data);
    header(tag);
    beat(1'b0, 1'b0, {1'b1, 19'h00000, address});
    beat(1'b0, 1'b1, value);
    take_answer(tag, status, data);
  endtask

  // A beat driven in a cycle is seen at its end, so the command executes in the
  // cycle in which the last beat is driven.
  task automatic write_in_phase(input logic [15:0] tag, input logic [11:0] address, input logic [31:0] value,
                                input logic execute_phase);
    header(tag);
    beat(1'b0, 1'b0, {1'b1, 19'h00000, address});
    while (phase != execute_phase) begin
      step();
    end
    beat(1'b0, 1'b1, value);
  endtask

  task automatic pulse_counters(input int cycles);
    late_pulse[3] = 1'b1;
    expired_pulse[12] = 1'b1;
    overrun_pulse[5] = 1'b1;
    malformed_pulse[2] = 1'b1;
    read_grants = 4'd8;
    step(cycles);
    late_pulse = '0;
    expired_pulse = '0;
    overrun_pulse = '0;
    malformed_pulse = '0;
    read_grants = 4'd0;
  endtask

  // SEQUENCE
  logic [31:0] tick_seen;
  int          restart_cycle;

  always @(posedge clk) begin
    if (time_restart) begin
      restart_cycle <= cycle;
    end
  end

  initial begin
    rst_n = 1'b0;
    epoch_level = 1'b1;
    cfg_valid = 1'b0;
    cfg_first = 1'b0;
    cfg_last = 1'b0;
    cfg_data = '0;
    answer_taken = 1'b0;
    malformed_pulse = '0;
    late_pulse = '0;
    expired_pulse = '0;
    overrun_pulse = '0;
    read_grants = 4'd0;
    restart_cycle = -1;
    step(3);

    // Reset ends with the epoch level high, which is no epoch
    rst_n = 1'b1;
    check("slot in the first cycle", 32'(slot), 32'd0);
    step();
    check("slot in the second cycle", 32'(slot), 32'd1);
    step(8);
    check("time valid after a level held through reset", 32'(time_valid), 32'd0);
    check("restarts after a level held through reset", restart_cycle, -1);

    // A rising edge seen in phase 0 restarts time at the end of the next cycle
    epoch_level = 1'b0;
    step(4);
    while (phase) begin
      step();
    end
    epoch_level = 1'b1;
    step(2);
    check("restart in the cycle that sees the edge", 32'(time_restart), 32'd0);
    step();
    check("restart in the next cycle", 32'(time_restart), 32'd1);
    step();
    check("tick count after an epoch", tick_count, 32'd0);
    check("time valid after an epoch", 32'(time_valid), 32'd1);
    check("write generation after an epoch", 32'(write_gen), 32'd1);
    while (phase) begin
      step();
    end
    tick_seen = tick_count;
    step(2);
    check("tick count one tick later", tick_count, tick_seen + 32'd1);

    // Read-only registers and unknown addresses
    read_register(16'h0001, 12'h000, 4'd0, ID_VALUE);
    read_register(16'h0002, 12'h001, 4'd0, 32'd1);
    header(16'h0003);
    tick_seen = tick_count;
    beat(1'b0, 1'b1, 32'h0000_0002);
    take_answer(16'h0003, 4'd0, tick_seen);
    read_register(16'h0004, 12'h006, 4'd1, 32'd0);
    read_register(16'h0005, 12'h007, 4'd1, 32'd0);
    read_register(16'h0006, 12'h010, 4'd1, 32'd0);
    read_register(16'h0007, 12'h109, 4'd1, 32'd0);
    read_register(16'h0008, 12'h180, 4'd1, 32'd0);
    read_register(16'h0009, 12'h800, 4'd1, 32'd0);
    write_register(16'h000a, 12'h000, 32'h1234_5678, 4'd2, ID_VALUE);
    write_register(16'h000b, 12'h001, 32'h0, 4'd2, 32'd1);
    write_register(16'h000c, 12'h10a, 32'h0, 4'd1, 32'd0);

    // Output configuration while stopped, with unused bits dropped
    write_register(16'h0010, 12'h161, 32'hffff_0123, 4'd0, 32'h0000_0123);
    write_register(16'h0011, 12'h162, 32'hffff_ffff, 4'd2, 32'h0);
    write_register(16'h0012, 12'h162, 32'hffff_f4f1, 4'd0, 32'h00ff_04f1);
    write_register(16'h0013, 12'h163, 32'h0040_0331, 4'd0, 32'h0040_0331);
    write_register(16'h0014, 12'h160, 32'h0001_0033, 4'd2, 32'h0);
    check("delay of output 6", 32'(out_delay[6]), 32'h123);
    check("term 0 of output 6", {8'd0, term_gain[6][0], 5'd0, term_ratio[6][0], term_flow[6][0], 3'd0, term_enable[6][0]},
          32'h00ff_04f1);
    check("term 1 gain of output 6", 32'(term_gain[6][1]), 32'h40);

    // Running output: refusals, a gain change and a stop
    write_register(16'h0020, 12'h160, 32'h0001_0021, 4'd0, 32'h0001_0021);
    check("enable of output 6", 32'(out_enable[6]), 32'd1);
    check("period of output 6", 32'(out_period_code[6]), 32'd2);
    check("burst length 1 given as 2", 32'(out_burst_length[6]), 32'd2);
    write_register(16'h0021, 12'h160, 32'h0008_0001, 4'd2, 32'h0001_0021);
    write_register(16'h0022, 12'h161, 32'h0000_0055, 4'd2, 32'h0000_0123);
    write_register(16'h0023, 12'h162, 32'h0080_04e1, 4'd2, 32'h00ff_04f1);
    write_register(16'h0024, 12'h162, 32'h0080_04f1, 4'd0, 32'h0080_04f1);
    check("term 0 gain of output 6 after a change in service", 32'(term_gain[6][0]), 32'h80);
    write_register(16'h0025, 12'h163, 32'h0040_0330, 4'd2, 32'h0040_0331);
    write_register(16'h0026, 12'h160, 32'h0000_0000, 4'd0, 32'h0000_0000);
    check("enable of output 6 after a stop", 32'(out_enable[6]), 32'd0);
    check("burst length 0 given as 2", 32'(out_burst_length[6]), 32'd2);
    write_register(16'h0027, 12'h160, 32'h0100_0000, 4'd0, 32'h0100_0000);
    check("burst length 256", 32'(out_burst_length[6]), 32'd256);

    // Counters: counting, a clear that wins over a pulse in its cycle, saturation
    pulse_counters(5);
    read_register(16'h0030, 12'h131, 4'd0, 32'd0);
    read_register(16'h0031, 12'h116, 4'd0, 32'd5);
    read_register(16'h0032, 12'h165, 4'd0, 32'd5);
    read_register(16'h0033, 12'h158, 4'd0, 32'd5);
    read_register(16'h0034, 12'h00a, 4'd0, 32'd5);
    read_register(16'h0035, 12'h004, 4'd0, 32'd40);
    late_pulse[3] = 1'b1;
    write_in_phase(16'h0036, 12'h116, 32'h0, 1'b0);
    late_pulse[3] = 1'b0;
    take_answer(16'h0036, 4'd0, 32'd0);
    read_register(16'h0037, 12'h116, 4'd0, 32'd0);
    write_register(16'h0038, 12'h004, 32'hffff_ffff, 4'd0, 32'd0);
    pulse_counters(70000);
    read_register(16'h0039, 12'h116, 4'd0, 32'hffff);
    read_register(16'h003a, 12'h165, 4'd0, 32'hffff);
    read_register(16'h003b, 12'h004, 4'd0, 32'd560000);
    write_register(16'h003c, 12'h165, 32'h0, 4'd0, 32'd0);
    read_register(16'h003d, 12'h165, 4'd0, 32'd0);

    // Malformed packets, a cut packet and a packet dropped behind a waiting answer
    header(16'h0040);
    beat(1'b0, 1'b1, 32'h8000_0003);
    take_answer(16'h0040, 4'd3, 32'd0);
    header(16'h0041);
    beat(1'b0, 1'b0, 32'h0000_0000);
    beat(1'b0, 1'b1, 32'h0000_0000);
    take_answer(16'h0041, 4'd3, 32'd0);
    header(16'h0042);
    beat(1'b0, 1'b0, 32'h8000_0161);
    beat(1'b0, 1'b0, 32'h0000_0077);
    beat(1'b0, 1'b1, 32'h0000_0077);
    take_answer(16'h0042, 4'd3, 32'd0);
    check("delay after a malformed write", 32'(out_delay[6]), 32'h123);
    header(16'h0048);
    repeat (4) begin
      beat(1'b0, 1'b0, 32'h0000_0000);
    end
    beat(1'b0, 1'b1, 32'h0000_0000);
    take_answer(16'h0048, 4'd3, 32'd0);
    header(16'h0043);
    beat(1'b0, 1'b0, 32'h8000_0161);
    read_register(16'h0044, 12'h161, 4'd0, 32'h123);
    header(16'h0045);
    beat(1'b0, 1'b1, 32'h0000_0000);
    header(16'h0046);
    beat(1'b0, 1'b0, 32'h8000_0161);
    beat(1'b0, 1'b1, 32'h0000_0099);
    step(3);
    take_answer(16'h0045, 4'd0, ID_VALUE);
    step(3);
    check("answers after a dropped packet", 32'(answer_valid), 32'd0);
    check("delay after a dropped write", 32'(out_delay[6]), 32'h123);
    read_register(16'h0047, 12'h005, 4'd0, 32'd1);

    // Time load: executed in phase 0 it restarts at the end of the next cycle, in phase 1 at once
    write_in_phase(16'h0050, 12'h003, 32'h0abc_0000, 1'b0);
    check("restart after a time load in phase 0", 32'(time_restart), 32'd1);
    step();
    check("tick count after a time load in phase 0", tick_count, 32'h0abc_0000);
    check("write generation after a time load", 32'(write_gen), 32'd0);
    take_answer(16'h0050, 4'd0, 32'h0abc_0000);
    write_in_phase(16'h0051, 12'h003, 32'h0def_0000, 1'b1);
    check("tick count after a time load in phase 1", tick_count, 32'h0def_0000);
    take_answer(16'h0051, 4'd0, 32'h0def_0000);
    read_register(16'h0052, 12'h003, 4'd0, 32'h0def_0000);

    // An epoch seen in the cycle in which a time load executes wins, and the load is spent
    epoch_level = 1'b0;
    step(4);
    header(16'h0053);
    beat(1'b0, 1'b0, {1'b1, 19'h00000, 12'h003});
    while (!phase) begin
      step();
    end
    epoch_level = 1'b1;
    step(2);
    beat(1'b0, 1'b1, 32'h0123_0000);
    check("tick count after an epoch and a time load", tick_count, 32'd0);
    step(4);
    check("tick count two ticks later", tick_count, 32'd2);
    take_answer(16'h0053, 4'd0, 32'h0123_0000);

    // Reset clears the registers
    rst_n = 1'b0;
    step(2);
    rst_n = 1'b1;
    check("time valid after a reset", 32'(time_valid), 32'd0);
    check("enable after a reset", 32'(out_enable), 32'd0);
    read_register(16'h0060, 12'h003, 4'd0, 32'd0);
    read_register(16'h0061, 12'h116, 4'd0, 32'd0);
    read_register(16'h0062, 12'h161, 4'd0, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
