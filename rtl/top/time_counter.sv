// ===========================================================================
// time_counter.sv : free-running 40-bit counter with registered carries
// ===========================================================================

module time_counter #(
  parameter logic [39:0] RESET_VALUE = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [39:0] count
);

  localparam int SEGMENTS = 5;

  logic [SEGMENTS-1:0] carry;

  // The counter steps in 8-bit segments. A segment steps when every bit
  // below it is one, which is known a cycle ahead and kept in a flop, so no
  // carry runs through more than one segment.
  assign carry[0] = 1'b1;

  for (genvar segment = 1; segment < SEGMENTS; segment++) begin : g_carry
    localparam int LOW_BITS = 8 * segment;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry[segment] <= (RESET_VALUE[LOW_BITS-1:0] == '1);
      end else begin
        carry[segment] <= (count[LOW_BITS-1:0] == {{(LOW_BITS-1){1'b1}}, 1'b0});
      end
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[8*segment +: 8] <= RESET_VALUE[8*segment +: 8];
      end else if (carry[segment]) begin
        count[8*segment +: 8] <= count[8*segment +: 8] + 8'd1;
      end
    end
  end

endmodule
