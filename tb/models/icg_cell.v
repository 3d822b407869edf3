// ===========================================================================
// icg_cell.v : behavioural clock gate cell for Verilator runs
// ===========================================================================

// The kit's own model leaves its timing-check nets undriven in Verilator, so
// the project's own Verilator runs take this latch-and-AND model instead.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;

  assign GCLK = CLK & open;

endmodule
