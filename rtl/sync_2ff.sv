// ===========================================================================
// sync_2ff.sv : two-flop level synchronizer
// ===========================================================================

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
