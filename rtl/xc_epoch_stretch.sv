// Epoch pulse stretched to a two-cycle level on the reference clock.
module xc_epoch_stretch (
  input  logic clk_ref,
  input  logic rst_ref_n,
  input  logic ref_epoch,
  output logic epoch_level
);

  logic epoch_delay_q;
  logic epoch_level_q;

  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      epoch_delay_q <= 1'b0;
      epoch_level_q <= 1'b0;
    end else begin
      epoch_delay_q <= ref_epoch;
      epoch_level_q <= ref_epoch | epoch_delay_q;
    end
  end

  assign epoch_level = epoch_level_q;

endmodule
