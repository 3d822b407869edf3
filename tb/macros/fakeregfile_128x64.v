// ===========================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 register file
// ===========================================================================

// Writes of every instance, counted for each bit that the mask enables, by
// hierarchical name. The package sits in this file so that the model stands
// alone in any file list.
package fakeregfile_128x64_activity;
  string       names [$];
  int unsigned bit_writes [$];

  function automatic int enter(input string name);
    names.push_back(name);
    for (int i = 0; i < 64; i++)
      bit_writes.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void clear();
    foreach (bit_writes[i])
      bit_writes[i] = 0;
  endfunction
endpackage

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

  // Activity count
  int slot;

  initial slot = fakeregfile_128x64_activity::enter($sformatf("%m"));

  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      for (int i = 0; i < 64; i++)
        if (wmask_in[i] === 1'b1)
          fakeregfile_128x64_activity::bit_writes[64 * slot + i]++;
  end

endmodule
