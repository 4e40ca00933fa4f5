// ===========================================================================
// lane_order.sv : lane reversal detection and override
// ===========================================================================

module lane_order (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       lane0_valid,
  input  logic [4:0] lane0_number,
  input  logic       lane15_valid,
  input  logic [4:0] lane15_number,

  input  logic       rev_override,
  input  logic       rev_value,
  output logic       reversed
);

  logic       lane0_known;
  logic [4:0] lane0_last;
  logic       lane15_known;
  logic [4:0] lane15_last;
  logic       detected;

  // Last lane numbers received on physical lanes 0 and 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_known  <= 1'b0;
      lane15_known <= 1'b0;
      lane0_last   <= '0;
      lane15_last  <= '0;
    end else begin
      if (lane0_valid) begin
        lane0_known <= 1'b1;
        lane0_last  <= lane0_number;
      end
      if (lane15_valid) begin
        lane15_known <= 1'b1;
        lane15_last  <= lane15_number;
      end
    end
  end

  // Only the two mirrored pairs decide; any other pair leaves it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detected <= 1'b0;
    end else if (lane0_known && lane15_known) begin
      if (lane0_last == 5'd15 && lane15_last == 5'd0) begin
        detected <= 1'b1;
      end else if (lane0_last == 5'd0 && lane15_last == 5'd15) begin
        detected <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reversed <= 1'b0;
    end else begin
      reversed <= rev_override ? rev_value : detected;
    end
  end

endmodule
