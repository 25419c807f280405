// Read-ahead buffer of one output, a FIFO of fetched samples for each of its two terms.
module xc_read_ahead_buffer
  import xc_pkg::*;
#(
  parameter int READ_AHEAD_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // From the crossbar
  input  logic             arrive_valid,
  input  logic             arrive_term,
  input  logic [7:0]       arrive_tag,
  input  logic             arrive_gen,
  input  logic [31:0]      arrive_data,

  // From the output sequencer
  input  logic             read_gen,
  input  logic             accept,        // low empties both halves
  input  logic [1:0]       pop,

  output logic [1:0]       front_valid,
  output logic [1:0][7:0]  front_tag,
  output logic [1:0][31:0] front_data
);

  localparam int HALF = READ_AHEAD_DEPTH / 2;
  localparam int INDEX_BITS = (HALF > 4) ? 3 : (HALF > 2) ? 2 : 1;
  localparam int COUNT_BITS = (HALF > 7) ? 4 : (HALF > 3) ? 3 : 2;

  logic arrival_taken;

  assign arrival_taken = arrive_valid & (arrive_gen == read_gen) & accept;

  for (genvar term = 0; term < 2; term++) begin : g_half
    logic                  push;
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic [COUNT_BITS-1:0] count_q;
    logic [HALF-1:0][7:0]  entry_tag;
    logic [HALF-1:0][31:0] entry_data;

    assign push = arrival_taken & (arrive_term == 1'(term));

    // STORAGE
    // Each entry has its own clock gate, so a write needs no data mux. Entries
    // are read only below the count and need no reset.
    for (genvar e = 0; e < HALF; e++) begin : g_entry
      logic       entry_clk;
      logic [7:0] tag_q;
      logic [31:0] data_q;

      xc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (write_index_q == INDEX_BITS'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tag_q <= arrive_tag;
        data_q <= arrive_data;
      end

      assign entry_tag[e] = tag_q;
      assign entry_data[e] = data_q;
    end

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q <= '0;
        count_q <= '0;
      end else if (!accept) begin
        write_index_q <= '0;
        read_index_q <= '0;
        count_q <= '0;
      end else begin
        assert (!(push && count_q == COUNT_BITS'(HALF) && !pop[term])) else $error("read-ahead half %0d overflows", term);
        assert (!(pop[term] && count_q == '0)) else $error("read-ahead half %0d popped while empty", term);
        if (push) begin
          write_index_q <= (write_index_q == INDEX_BITS'(HALF - 1)) ? '0 : write_index_q + 1'b1;
        end
        if (pop[term]) begin
          read_index_q <= (read_index_q == INDEX_BITS'(HALF - 1)) ? '0 : read_index_q + 1'b1;
        end
        count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop[term]);
      end
    end

    // FRONT
    assign front_valid[term] = count_q != '0;
    assign front_tag[term] = entry_tag[read_index_q];
    assign front_data[term] = entry_data[read_index_q];
  end

endmodule
