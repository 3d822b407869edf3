// ===========================================================================
// clock_gate.sv : integrated clock gate wrapper
// ===========================================================================

module clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Held open in reset, so that the registers behind it see the reset
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (open),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
