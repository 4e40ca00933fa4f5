// ===========================================================================
// bus_relay.sv : north band pipeline stage for one lane quad
// ===========================================================================

module bus_relay (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         quad_rst_in_n,
  output logic         quad_rst_out_n,

  input  logic [127:0] pay_data_in,
  input  logic         pay_valid_in,
  input  logic         pay_run_in,
  input  logic         reg_req_in,
  input  logic         reg_write_in,
  input  logic [9:0]   reg_addr_in,
  input  logic [31:0]  reg_wdata_in,
  output logic [127:0] pay_data_out,
  output logic         pay_valid_out,
  output logic         pay_run_out,
  output logic         reg_req_out,
  output logic         reg_write_out,
  output logic [9:0]   reg_addr_out,
  output logic [31:0]  reg_wdata_out,

  input  logic         reg_ack_in,
  input  logic [31:0]  reg_rdata_in,
  input  logic         log_valid_in,
  input  logic [1:0]   log_lane_in,
  input  logic [3:0]   log_code_in,
  input  logic [15:0]  log_info_in,
  output logic         reg_ack_out,
  output logic [31:0]  reg_rdata_out,
  output logic         log_valid_out,
  output logic [1:0]   log_lane_out,
  output logic [3:0]   log_code_out,
  output logic [15:0]  log_info_out,

  input  logic [4:0]   lane_num_in,
  input  logic         lane_num_valid_in,
  output logic [4:0]   lane_num_out,
  output logic         lane_num_valid_out
);

  logic relay_rst_n;
  logic pay_clock;
  logic request_clock;
  logic response_clock;

  // ---------------------------------------------------------------------------
  // Partition reset
  // ---------------------------------------------------------------------------

  // First of the two band stages of the partition's reset. The relay's own
  // flops take the second stage here.
  always_ff @(posedge clk) begin
    quad_rst_out_n <= quad_rst_in_n;
    relay_rst_n    <= quad_rst_out_n;
  end

  // ---------------------------------------------------------------------------
  // Valid flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!relay_rst_n) begin
      pay_valid_out      <= 1'b0;
      pay_run_out        <= 1'b0;
      reg_req_out        <= 1'b0;
      reg_ack_out        <= 1'b0;
      log_valid_out      <= 1'b0;
      lane_num_valid_out <= 1'b0;
    end else begin
      pay_valid_out      <= pay_valid_in;
      pay_run_out        <= pay_run_in;
      reg_req_out        <= reg_req_in;
      reg_ack_out        <= reg_ack_in;
      log_valid_out      <= log_valid_in;
      lane_num_valid_out <= lane_num_valid_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload and register words
  // ---------------------------------------------------------------------------

  clock_gate u_pay_gate (
    .clk     (clk),
    .en      (pay_valid_in),
    .test_en (scan_en),
    .gclk    (pay_clock)
  );

  always_ff @(posedge pay_clock) begin
    pay_data_out <= pay_data_in;
  end

  clock_gate u_request_gate (
    .clk     (clk),
    .en      (reg_req_in),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    reg_write_out <= reg_write_in;
    reg_addr_out  <= reg_addr_in;
    reg_wdata_out <= reg_wdata_in;
  end

  clock_gate u_response_gate (
    .clk     (clk),
    .en      (reg_ack_in),
    .test_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    reg_rdata_out <= reg_rdata_in;
  end

  always_ff @(posedge clk) begin
    log_lane_out <= log_lane_in;
    log_code_out <= log_code_in;
    log_info_out <= log_info_in;
    lane_num_out <= lane_num_in;
  end

endmodule
