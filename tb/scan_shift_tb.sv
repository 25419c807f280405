// Shift test of the nine scan chains of a gate netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 50.0;   // shift mode, both clocks
  localparam int EXTRA_SHIFTS = 64;

  logic         clk_core = 1'b0;
  logic         clk_ref = 1'b0;
  logic         ref_epoch = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ref_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  int length [CHAINS];
  bit invert [CHAINS];
  bit shifted [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];
  int shifts;
  int seed;

  initial begin
    shifts = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flip;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), flip))
        flip = 0;
      invert[chain] = flip[0];
      if (length[chain] > shifts)
        shifts = length[chain];
    end
    shifts = 2 * shifts + EXTRA_SHIFTS;

    // Each shift: new bits a quarter period after the last rising edge, both clocks rise
    // together, and the outputs are read a quarter period after that edge
    void'($urandom(seed));
    for (int shift = 1; shift <= shifts; shift++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        scan_in[chain] = value;
        shifted[chain].push_back(value);
      end
      #(PERIOD_NS / 4);
      clk_core = 1'b0;
      clk_ref = 1'b0;
      #(PERIOD_NS / 4);
      clk_core = 1'b1;
      clk_ref = 1'b1;
      #(PERIOD_NS / 4);

      // After shift s the last flop of a chain of length L holds the bit shifted in at s - L + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] && shift <= 2 * length[chain] + EXTRA_SHIFTS) begin
          bit expected;
          expected = shifted[chain][shift - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("SCAN chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d errors %0d %s", chain, length[chain], checked[chain],
               errors[chain], errors[chain] == 0 && checked[chain] > length[chain] ? "PASS" : "FAIL");
      if (errors[chain] != 0 || checked[chain] <= length[chain])
        $error("SCAN FAIL: chain %0d", chain);
    end
    $display("SCAN DONE after %0d shifts", shifts);
    $finish;
  end

endmodule
