// ===========================================================================
// reset_sync.sv : reset synchronizer, active-low pin to active-high reset
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // Assertion and release both pass three flops, so the reset ends in the
  // third cycle after the pin rises; no flop here has a reset of its own.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], reset_n};
  end

  assign reset = ~stage[2];

endmodule
