// Write rotation that gives bank b to port (b - slot) mod 8 in every cycle.
module xc_write_rotation
  import xc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [2:0]                           slot,

  // OFFERS FROM THE ALIGNERS
  input  logic [NUM_PORTS-1:0]                 port_wr_valid,
  input  logic [NUM_PORTS-1:0][3:0]            port_wr_flow,
  input  logic [NUM_PORTS-1:0][RING_BITS-1:0]  port_wr_ts,
  input  logic [NUM_PORTS-1:0][31:0]           port_wr_data,
  input  logic [NUM_PORTS-1:0]                 port_wr_gen,
  input  logic [NUM_PORTS-1:0]                 port_wr_own,

  // TO THE RING BANKS' WRITE REGISTERS
  output logic [NUM_BANKS-1:0]                 bank_wr_valid,
  output logic [NUM_BANKS-1:0][3:0]            bank_wr_flow,
  output logic [NUM_BANKS-1:0][RING_BITS-1:0]  bank_wr_ts,
  output logic [NUM_BANKS-1:0][31:0]           bank_wr_data,
  output logic [NUM_BANKS-1:0]                 bank_wr_gen,
  output logic [NUM_BANKS-1:0]                 bank_wr_own
);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [2:0] port;

    assign port = 3'(b) - slot;
    assign bank_wr_valid[b] = port_wr_valid[port];
    assign bank_wr_flow[b] = port_wr_flow[port];
    assign bank_wr_ts[b] = port_wr_ts[port];
    assign bank_wr_data[b] = port_wr_data[port];
    assign bank_wr_gen[b] = port_wr_gen[port];
    assign bank_wr_own[b] = port_wr_own[port];
  end

  // CHECKS
  // Every offer must be for the bank that the rotation gives its port, so
  // that no bank ever sees two writes in one cycle. The block takes the
  // asynchronous reset form, with nothing to reset, because lint and
  // synthesis expect the reset net to be used in that form alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (!port_wr_valid[p] || port_wr_ts[p][2:0] + port_wr_flow[p][2:0] == 3'(p) + slot)
          else $error("port %0d offers a write outside its bank", p);
        for (int q = p + 1; q < NUM_PORTS; q++) begin
          assert (!(port_wr_valid[p] && port_wr_valid[q]
                    && port_wr_ts[p][2:0] + port_wr_flow[p][2:0] == port_wr_ts[q][2:0] + port_wr_flow[q][2:0]))
            else $error("ports %0d and %0d write one bank in one cycle", p, q);
        end
      end
    end
  end

endmodule
