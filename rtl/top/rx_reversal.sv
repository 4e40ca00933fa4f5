// ===========================================================================
// rx_reversal.sv : receive lane reversal and north output flops
// ===========================================================================

module rx_reversal (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reversed,
  input  logic [3:0][135:0] dsk_data,
  input  logic [3:0][3:0]   dsk_start,
  input  logic [3:0]        dsk_valid,

  output logic [543:0]      trc_data,
  output logic [15:0]       trc_start,
  output logic              trc_valid
);

  logic [15:0][33:0] lane_data;
  logic [15:0]       lane_start;
  logic [3:0]        reverse_select;
  logic              word_valid;

  // Physical lane 4q+j is field j of partition q
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_data[lane]  = dsk_data[lane / 4][34*(lane % 4) +: 34];
    assign lane_start[lane] = dsk_start[lane / 4][lane % 4];
  end

  // One copy of the select for each group of four north fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reverse_select <= '0;
    end else begin
      reverse_select <= {4{reversed}};
    end
  end

  assign word_valid = &dsk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trc_valid <= 1'b0;
    end else begin
      trc_valid <= word_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // North output flops
  // ---------------------------------------------------------------------------

  // The trc_ pin flops stay on the ungated clock to keep their arrival near
  // the mean. They take a word every cycle, and a field is undefined while
  // trc_valid is low.
  for (genvar field = 0; field < 16; field++) begin : g_field
    always_ff @(posedge clk) begin
      trc_data[34*field +: 34] <= reverse_select[field / 4] ? lane_data[15 - field] : lane_data[field];
      trc_start[field]         <= reverse_select[field / 4] ? lane_start[15 - field] : lane_start[field];
    end
  end

endmodule
