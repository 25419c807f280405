// Slot counter, tick count and time restarts from epochs and time loads.
module xc_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_level,
  input  logic        time_load_valid,
  input  logic [31:0] time_load_value,
  output logic [2:0]  slot,
  output logic        phase,
  output logic [31:0] tick_count,
  output logic        time_valid,
  output logic        time_restart,
  output logic        write_gen
);

  logic [2:0]  slot_q;
  logic [31:0] tick_count_q;
  logic        time_valid_q;
  logic        write_gen_q;
  logic        epoch_sync;
  logic        epoch_prev_q;
  logic        epoch_edge;
  logic        epoch_pending_q;
  logic        load_pending_q;
  logic        epoch_restart;

  // EPOCH EDGE
  // Both synchroniser flops and the previous value reset to 1, so a level
  // still high when the core reset ends is not taken as an epoch.
  xc_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_epoch_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (epoch_level),
    .q     (epoch_sync)
  );

  assign epoch_edge = epoch_sync & ~epoch_prev_q;

  // RESTART
  assign time_restart = slot_q[0] & (epoch_edge | epoch_pending_q | time_load_valid | load_pending_q);
  assign epoch_restart = epoch_edge | epoch_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 3'd0;
      epoch_prev_q <= 1'b1;
      epoch_pending_q <= 1'b0;
      load_pending_q <= 1'b0;
      time_valid_q <= 1'b0;
      tick_count_q <= 32'd0;
      write_gen_q <= 1'b0;
    end else begin
      slot_q <= slot_q + 3'd1;
      epoch_prev_q <= epoch_sync;
      if (time_restart) begin
        epoch_pending_q <= 1'b0;
        load_pending_q <= 1'b0;
        time_valid_q <= 1'b1;
        tick_count_q <= epoch_restart ? 32'd0 : time_load_value;
        write_gen_q <= ~write_gen_q;
      end else begin
        epoch_pending_q <= epoch_pending_q | epoch_edge;
        load_pending_q <= load_pending_q | time_load_valid;
        if (slot_q[0] && time_valid_q) begin
          tick_count_q <= tick_count_q + 32'd1;
        end
      end
    end
  end

  assign slot = slot_q;
  assign phase = slot_q[0];
  assign tick_count = tick_count_q;
  assign time_valid = time_valid_q;
  assign write_gen = write_gen_q;

endmodule
