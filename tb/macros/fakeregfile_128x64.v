// ===========================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 register file
// ===========================================================================

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wdata_in,
  wmask_in,
  wen_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             wclk;

  reg [63:0] mem [0:127];

  // Read data holds between reads; a read in the cycle of a write to the
  // same word returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Bitwise write under the mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
