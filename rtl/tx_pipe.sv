// ===========================================================================
// tx_pipe.sv : two register stages of the transmit tone bus
// ===========================================================================

module tx_pipe (
  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic [287:0] tx_in,
  output logic [287:0] tx_out
);

  logic [287:0] stage;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      stage  <= '0;
      tx_out <= '0;
    end else begin
      stage  <= tx_in;
      tx_out <= stage;
    end
  end

endmodule
