// Frame colouring: the lowest output of each group of outputs that share banks reads term 0 first.
module xc_sched_colour
  import xc_pkg::*;
#(
  localparam int NUM_PAIRS = NUM_OUTPUTS * (NUM_OUTPUTS - 1) / 2
) (
  input  logic [NUM_PAIRS-1:0]   link_same,
  input  logic [NUM_PAIRS-1:0]   link_flip,
  output logic [NUM_OUTPUTS-1:0] swap               // x_o: term 0 reads in the second cycle
);

  // REACH
  // Each output has at most two links, so a group is a path or a ring of at
  // most eight outputs. Three squarings of the relation reach seven links.
  // same[r][u][v] and flip[r][u][v] say that u and v are joined by links
  // with an even or odd number of flips. A colourable frame never sets both.
  localparam int ROUNDS = 3;

  logic [ROUNDS:0][NUM_OUTPUTS-1:0][NUM_OUTPUTS-1:0] same;
  logic [ROUNDS:0][NUM_OUTPUTS-1:0][NUM_OUTPUTS-1:0] flip;

  for (genvar v = 0; v < NUM_OUTPUTS; v++) begin : g_first
    for (genvar u = 0; u < NUM_OUTPUTS; u++) begin : g_second
      if (u == v) begin : g_self
        assign same[0][u][v] = 1'b0;
        assign flip[0][u][v] = 1'b0;
      end else if (u < v) begin : g_below
        assign same[0][u][v] = link_same[v*(v-1)/2+u];
        assign flip[0][u][v] = link_flip[v*(v-1)/2+u];
      end else begin : g_above
        assign same[0][u][v] = link_same[u*(u-1)/2+v];
        assign flip[0][u][v] = link_flip[u*(u-1)/2+v];
      end
    end
  end

  for (genvar r = 0; r < ROUNDS; r++) begin : g_round
    for (genvar v = 0; v < NUM_OUTPUTS; v++) begin : g_first
      for (genvar u = 0; u < NUM_OUTPUTS; u++) begin : g_second
        if (u == v) begin : g_self
          assign same[r+1][u][v] = 1'b0;
          assign flip[r+1][u][v] = 1'b0;
        end else if (u < v) begin : g_below
          logic [NUM_OUTPUTS-1:0] same_via;
          logic [NUM_OUTPUTS-1:0] flip_via;
          for (genvar w = 0; w < NUM_OUTPUTS; w++) begin : g_via
            assign same_via[w] = (same[r][u][w] & same[r][w][v]) | (flip[r][u][w] & flip[r][w][v]);
            assign flip_via[w] = (same[r][u][w] & flip[r][w][v]) | (flip[r][u][w] & same[r][w][v]);
          end
          assign same[r+1][u][v] = same[r][u][v] | (|same_via);
          assign flip[r+1][u][v] = flip[r][u][v] | (|flip_via);
        end else begin : g_above
          assign same[r+1][u][v] = same[r+1][v][u];
          assign flip[r+1][u][v] = flip[r+1][v][u];
        end
      end
    end
  end

  // ROOTS
  // x_o follows the lowest output joined to o, or is 0 where there is none
  always_comb begin
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      logic found;
      found = 1'b0;
      swap[o] = 1'b0;
      for (int v = 0; v < o; v++) begin
        if (!found && (same[ROUNDS][o][v] || flip[ROUNDS][o][v])) begin
          found = 1'b1;
          swap[o] = flip[ROUNDS][o][v];
        end
      end
    end
  end

endmodule
