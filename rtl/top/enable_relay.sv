// ===========================================================================
// enable_relay.sv : receive enables halfway across the strip
// ===========================================================================

module enable_relay (
  input  logic        clk,
  input  logic [15:0] enable_in,
  output logic [15:0] enable_out
);

  always_ff @(posedge clk) begin
    enable_out <= enable_in;
  end

endmodule
