// ===========================================================================
// rx_reversal.sv : receive lane reversal and north output flops
// ===========================================================================

module rx_reversal (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reversed,
  input  logic [3:0][135:0] dsk_data,
  input  logic [3:0][3:0]  dsk_start,
  input  logic [3:0]       dsk_valid,

  output logic [543:0]     trc_data,
  output logic [15:0]      trc_start,
  output logic             trc_valid
);

  logic [15:0][33:0] lane_data;
  logic [15:0]       lane_start;
  logic [3:0]        reverse_select;
  logic              word_valid;
  logic [3:0]        group_clock;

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

  // Field i takes physical lane i, or lane 15-i under reversal
  for (genvar group = 0; group < 4; group++) begin : g_group
    clock_gate u_gate (
      .clk     (clk),
      .en      (word_valid),
      .test_en (scan_en),
      .gclk    (group_clock[group])
    );

    logic [3:0][33:0] field_data;
    logic [3:0]       field_start;

    for (genvar j = 0; j < 4; j++) begin : g_field
      localparam int FIELD = 4 * group + j;

      always_ff @(posedge group_clock[group]) begin
        field_data[j]  <= reverse_select[group] ? lane_data[15 - FIELD] : lane_data[FIELD];
        field_start[j] <= reverse_select[group] ? lane_start[15 - FIELD] : lane_start[FIELD];
      end
    end

    assign trc_data[136*group +: 136] = field_data;
    assign trc_start[4*group +: 4]    = field_start;
  end

endmodule
