// ===========================================================================
// regfile_128x64.sv : wrapper for the 128x64 two-port register file
// ===========================================================================

module regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Both ports run on the core clock
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

endmodule
