// ===========================================================================
// quad_port.sv : port flops beside one lane quad
// ===========================================================================

module quad_port (
  input  logic         clk,
  input  logic         quad_rst_in_n,
  input  logic         scan_en,

  input  logic [127:0] pay_data,
  input  logic         pay_valid,
  input  logic         pay_run,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         aln_arm,

  output logic         quad_rst_n,
  output logic [127:0] quad_pay_data,
  output logic         quad_pay_valid,
  output logic         quad_pay_run,
  output logic         quad_reg_req,
  output logic         quad_reg_write,
  output logic [9:0]   quad_reg_addr,
  output logic [31:0]  quad_reg_wdata,
  output logic         quad_aln_arm,

  input  logic [3:0]   quad_aln_seen,
  input  logic [3:0]   quad_aln_written,
  input  logic [19:0]  quad_aln_lane_num,
  input  logic [3:0]   quad_aln_lane_num_valid,
  input  logic         quad_log_valid,
  input  logic [1:0]   quad_log_lane,
  input  logic [3:0]   quad_log_code,
  input  logic [15:0]  quad_log_info,
  input  logic         quad_reg_ack,
  input  logic [31:0]  quad_reg_rdata,

  output logic [3:0]   aln_seen,
  output logic [3:0]   aln_written,
  output logic [19:0]  aln_lane_num,
  output logic [3:0]   aln_lane_num_valid,
  output logic         log_valid,
  output logic [1:0]   log_lane,
  output logic [3:0]   log_code,
  output logic [15:0]  log_info,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic pay_clock;
  logic request_clock;
  logic response_clock;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Second band stage of the core reset, shared by the partition and these
  // flops so that both leave reset in the same cycle
  always_ff @(posedge clk) begin
    quad_rst_n <= quad_rst_in_n;
  end

  // ---------------------------------------------------------------------------
  // Towards the partition
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!quad_rst_n) begin
      quad_pay_valid <= 1'b0;
      quad_pay_run   <= 1'b0;
      quad_reg_req   <= 1'b0;
      quad_aln_arm   <= 1'b0;
    end else begin
      quad_pay_valid <= pay_valid;
      quad_pay_run   <= pay_run;
      quad_reg_req   <= reg_req;
      quad_aln_arm   <= aln_arm;
    end
  end

  clock_gate u_pay_gate (
    .clk     (clk),
    .en      (pay_valid),
    .test_en (scan_en),
    .gclk    (pay_clock)
  );

  always_ff @(posedge pay_clock) begin
    quad_pay_data <= pay_data;
  end

  clock_gate u_request_gate (
    .clk     (clk),
    .en      (reg_req),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    quad_reg_write <= reg_write;
    quad_reg_addr  <= reg_addr;
    quad_reg_wdata <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // From the partition
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!quad_rst_n) begin
      aln_seen           <= '0;
      aln_written        <= '0;
      aln_lane_num_valid <= '0;
      log_valid          <= 1'b0;
      reg_ack            <= 1'b0;
    end else begin
      aln_seen           <= quad_aln_seen;
      aln_written        <= quad_aln_written;
      aln_lane_num_valid <= quad_aln_lane_num_valid;
      log_valid          <= quad_log_valid;
      reg_ack            <= quad_reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    aln_lane_num <= quad_aln_lane_num;
    log_lane     <= quad_log_lane;
    log_code     <= quad_log_code;
    log_info     <= quad_log_info;
  end

  clock_gate u_response_gate (
    .clk     (clk),
    .en      (quad_reg_ack),
    .test_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    reg_rdata <= quad_reg_rdata;
  end

endmodule
