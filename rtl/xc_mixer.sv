// Mixer of one output: two gained terms, rounded and saturated to 16 bits.
module xc_mixer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mix_valid,
  input  logic [1:0][31:0] mix_sample,
  input  logic [1:0][7:0]  mix_gain,
  input  logic             mix_first,
  input  logic             mix_last,

  output logic             sample_valid,
  output logic [31:0]      sample_data,
  output logic             sample_first,
  output logic             sample_last
);

  localparam int STAGES = 3;

  // FRAMING SIDE-BAND
  // The last flag is reset because it also travels alone, to close a burst.
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] first_q;
  logic [STAGES-1:0] last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], mix_valid};
      last_q <= {last_q[STAGES-2:0], mix_last};
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[STAGES-2:0], mix_first};
  end

  // Arithmetic registers are read only under valid_q and need no reset.
  // Index c is 1 for I (bits 31:16) and 0 for Q (bits 15:0).

  // PRODUCTS
  // A 16-bit signed sample times an 8-bit unsigned gain fits 24 bits.
  logic signed [23:0] product_q [2][2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int c = 0; c < 2; c++) begin
        product_q[i][c] <= signed'(mix_sample[i][16*c +: 16]) * signed'({1'b0, mix_gain[i]});
      end
    end
  end

  // SUM, ROUND AND SHIFT
  logic signed [24:0] sum [2];
  logic signed [17:0] scaled_q [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum[c] = 25'(product_q[0][c]) + 25'(product_q[1][c]) + 25'sd64;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      scaled_q[c] <= sum[c][24:7];
    end
  end

  // SATURATE
  logic [1:0][15:0] saturated_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (scaled_q[c][17:15] == 3'b000 || scaled_q[c][17:15] == 3'b111) begin
        saturated_q[c] <= scaled_q[c][15:0];
      end else begin
        saturated_q[c] <= scaled_q[c][17] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  assign sample_valid = valid_q[STAGES-1];
  assign sample_first = first_q[STAGES-1];
  assign sample_last = last_q[STAGES-1];
  assign sample_data = saturated_q;

endmodule
