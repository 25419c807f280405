module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg [31:0] dout0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;
  reg [31:0] dout1_q;

  integer byte_index;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // PORT 0
  // The array is written with non-blocking assignments, so a read of the
  // same row at the same falling edge returns the old word.
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index]) begin
          mem[addr0_q][8*byte_index +: 8] <= din0_q[8*byte_index +: 8];
        end
      end
    end
  end

  // Read data is undefined after a cycle without a read, as in the macro.
  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0_q <= mem[addr0_q];
    end else begin
      dout0_q <= 32'bx;
    end
  end

  // PORT 1
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1_q <= mem[addr1_q];
    end else begin
      dout1_q <= 32'bx;
    end
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

endmodule
