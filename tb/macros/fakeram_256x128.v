// ===========================================================================
// fakeram_256x128.v : simulation model of the 256x128 SRAM macro
// ===========================================================================

// Enabled and write cycles of every instance, by hierarchical name. The
// package sits in this file so that the model stands alone in any file list.
package fakeram_256x128_activity;
  string       names [$];
  int unsigned enabled [$];
  int unsigned written [$];

  function automatic int enter(input string name);
    names.push_back(name);
    enabled.push_back(0);
    written.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void clear();
    foreach (names[i]) begin
      enabled[i] = 0;
      written[i] = 0;
    end
  endfunction
endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // A write replaces the word; the read returns the word before the write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // Activity count
  int slot;

  initial slot = fakeram_256x128_activity::enter($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      fakeram_256x128_activity::enabled[slot]++;
      if (we_in === 1'b1)
        fakeram_256x128_activity::written[slot]++;
    end
  end

endmodule
