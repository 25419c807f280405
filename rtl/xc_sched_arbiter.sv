// Bank selection of one tick: each bank grants its two most urgent requests.
module xc_sched_arbiter
  import xc_pkg::*;
#(
  parameter int SLACK_BITS = 2,
  localparam int NUM_PAIRS = NUM_OUTPUTS * (NUM_OUTPUTS - 1) / 2
) (
  input  logic [3:0]                           rotation,     // S mod 16
  input  logic [NUM_TERMS-1:0]                 request,
  input  logic [NUM_TERMS-1:0][SLACK_BITS-1:0] slack,
  input  logic [NUM_TERMS-1:0][2:0]            bank,
  output logic [NUM_TERMS-1:0]                 grant,

  // Outputs whose grants share a bank, by pair v * (v - 1) / 2 + u for u < v
  output logic [NUM_PAIRS-1:0]                 link_same,    // x_u = x_v
  output logic [NUM_PAIRS-1:0]                 link_flip     // x_u != x_v
);

  // Two or more bits set, by a tree of (any, many) pairs
  function automatic logic many_set(input logic [15:0] bits);
    logic [7:0] any2;
    logic [7:0] many2;
    logic [3:0] any4;
    logic [3:0] many4;
    logic [1:0] any8;
    logic [1:0] many8;
    for (int k = 0; k < 8; k++) begin
      any2[k] = bits[2*k] | bits[2*k+1];
      many2[k] = bits[2*k] & bits[2*k+1];
    end
    for (int k = 0; k < 4; k++) begin
      any4[k] = any2[2*k] | any2[2*k+1];
      many4[k] = many2[2*k] | many2[2*k+1] | (any2[2*k] & any2[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      any8[k] = any4[2*k] | any4[2*k+1];
      many8[k] = many4[2*k] | many4[2*k+1] | (any4[2*k] & any4[2*k+1]);
    end
    return many8[0] | many8[1] | (any8[0] & any8[1]);
  endfunction

  // PAIRWISE ORDER
  // ahead[i][j]: request i comes before term j in j's bank. Smaller slack
  // goes first, then the smaller (term - S) mod 16, which for i < j holds
  // unless S mod 16 lies in i + 1 to j.
  logic [NUM_TERMS-1:0][NUM_TERMS-1:0] same_bank;
  logic [NUM_TERMS-1:0][NUM_TERMS-1:0] ahead;

  always_comb begin
    same_bank = '0;
    ahead = '0;
    for (int i = 0; i < NUM_TERMS; i++) begin
      for (int j = i + 1; j < NUM_TERMS; j++) begin
        logic first;
        first = (slack[i] < slack[j]) | ((slack[i] == slack[j]) & ((rotation <= 4'(i)) | (rotation > 4'(j))));
        same_bank[i][j] = bank[i] == bank[j];
        same_bank[j][i] = same_bank[i][j];
        ahead[i][j] = request[i] & same_bank[i][j] & first;
        ahead[j][i] = request[j] & same_bank[i][j] & ~first;
      end
    end
  end

  // GRANTS
  always_comb begin
    for (int j = 0; j < NUM_TERMS; j++) begin
      logic [NUM_TERMS-1:0] blockers;
      for (int i = 0; i < NUM_TERMS; i++) begin
        blockers[i] = ahead[i][j];
      end
      grant[j] = request[j] & ~many_set(blockers);
    end
  end

  // SHARED BANKS
  // Reads of terms (u, a) and (v, b) in one bank need x_u xor x_v = 1 xor a xor b
  function automatic logic meet(input logic [3:0] a, input logic [3:0] b);
    return grant[a] & grant[b] & same_bank[a][b];
  endfunction

  always_comb begin
    for (int v = 1; v < NUM_OUTPUTS; v++) begin
      for (int u = 0; u < v; u++) begin
        link_same[v*(v-1)/2+u] = meet(4'(2*u), 4'(2*v+1)) | meet(4'(2*u+1), 4'(2*v));
        link_flip[v*(v-1)/2+u] = meet(4'(2*u), 4'(2*v)) | meet(4'(2*u+1), 4'(2*v+1));
      end
    end
  end

endmodule
