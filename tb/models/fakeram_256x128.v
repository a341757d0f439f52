// Behavioural model of the kit's 256 x 128 single-port SRAM
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] storage [0:WORD_DEPTH-1];

  // The output register loads the old word on a write cycle too, and goes
  // unknown in a cycle without chip enable, so a design that uses rd_out
  // outside the cycle after a read shows X in four-state simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        storage[addr_in] <= wd_in;
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end
endmodule
