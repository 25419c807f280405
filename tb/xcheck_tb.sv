// Four-state check that no control output of a gate netlist is unknown after reset.
`timescale 1ns / 1ps
module xcheck_tb;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real REF_PERIOD_NS = 100.0;
  localparam int RESET_REF_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int EPOCH_CYCLE = 100;   // core cycles after the release

  logic         clk_core = 1'b0;
  logic         clk_ref = 1'b0;
  logic         ref_epoch = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ref_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  logic [7:0]   ig_valid = '0;
  wire  [7:0]   ig_ready;
  logic [7:0]   ig_first = '0;
  logic [7:0]   ig_last = '0;
  logic [255:0] ig_data = '0;
  wire  [7:0]   eg_valid;
  logic [7:0]   eg_ready = '1;
  wire  [7:0]   eg_first;
  wire  [7:0]   eg_last;
  wire  [255:0] eg_data;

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

  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  always #(REF_PERIOD_NS / 2) clk_ref = !clk_ref;

  int unknown [string];
  int errors;

  task automatic look(string name, logic [8:0] value, int width, int cycle);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        string key;
        key = $sformatf("%s[%0d]", name, bit_index);
        if (!unknown.exists(key)) begin
          $display("XCHECK %s is %b from cycle %0d after the release", key, value[bit_index], cycle);
          unknown[key] = cycle;
        end
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;

    // RESET
    // Both resets are asserted from the start and released together on clk_ref, away from
    // either clock's edge
    repeat (RESET_REF_CYCLES) @(posedge clk_ref);
    #(REF_PERIOD_NS / 4);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;

    // CHECK
    // Read at every falling edge of clk_core, with one epoch on the way
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle == EPOCH_CYCLE)
        fork
          begin
            @(posedge clk_ref);
            #1 ref_epoch = 1'b1;
            @(posedge clk_ref);
            #1 ref_epoch = 1'b0;
          end
        join_none
      look("ig_ready", 9'(ig_ready), 8, cycle);
      look("eg_valid", 9'(eg_valid), 8, cycle);
      look("eg_first", 9'(eg_first), 8, cycle);
      look("eg_last", 9'(eg_last), 8, cycle);
      look("scan_out", scan_out, 9, cycle);
    end

    $display("XCHECK %0d cycles of clk_core after the release, %0d outputs ever unknown, %0d unknown readings",
             CHECK_CYCLES, unknown.num(), errors);
    if (errors != 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
