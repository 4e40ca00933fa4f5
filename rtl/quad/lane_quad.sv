// ===========================================================================
// lane_quad.sv : partition of four transmit, receive and deskew lanes
// ===========================================================================

module lane_quad
  import treehopper_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  output logic [127:0]   phy_tx_data,
  output logic [7:0]     phy_tx_sync,
  output logic [3:0]     phy_tx_start,
  output logic [3:0]     phy_tx_valid,

  input  logic [127:0]   phy_rx_data,
  input  logic [7:0]     phy_rx_sync,
  input  logic [3:0]     phy_rx_start,
  input  logic [3:0]     phy_rx_valid,

  output logic [135:0]   dsk_data,
  output logic [3:0]     dsk_start,
  output logic           dsk_valid,

  input  logic [127:0]   pay_data,
  input  logic           pay_valid,
  input  logic           pay_run,

  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [9:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  input  logic           aln_arm,
  output logic [3:0]     aln_seen,
  output logic [3:0]     aln_written,
  input  logic           aln_go,
  input  logic           aln_read,
  output logic [19:0]    aln_lane_num,
  output logic [3:0]     aln_lane_num_valid,

  output logic           log_valid,
  output logic [1:0]     log_lane,
  output logic [3:0]     log_code,
  output logic [15:0]    log_info,

  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]     scan_out
);

  // Chains are stitched in layout
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Input flops
  // ---------------------------------------------------------------------------

  logic [127:0] rx_data;
  logic [7:0]   rx_sync;
  logic [3:0]   rx_start;
  logic [3:0]   rx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_start <= 4'd0;
      rx_valid <= 4'd0;
    end else begin
      rx_start <= phy_rx_start;
      rx_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= phy_rx_data;
    rx_sync <= phy_rx_sync;
  end

  // Payload row
  logic [127:0] pay_word;

  always_ff @(posedge clk) begin
    if (pay_valid) begin
      pay_word <= pay_data;
    end
  end

  // Transmit and alignment controls
  logic run;
  logic run_last;
  logic run_start;
  logic arm;
  logic arm_last;
  logic arm_start;
  logic go;
  logic read;
  logic read_fetch;

  // run and run_last reset high, so a pay_run still high after a reset is
  // not taken as a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run        <= 1'b1;
      run_last   <= 1'b1;
      arm        <= 1'b0;
      arm_last   <= 1'b0;
      go         <= 1'b0;
      read       <= 1'b0;
      read_fetch <= 1'b0;
      dsk_valid  <= 1'b0;
    end else begin
      run        <= pay_run;
      run_last   <= run;
      arm        <= aln_arm;
      arm_last   <= arm;
      go         <= aln_go;
      read       <= aln_read;
      read_fetch <= read;
      dsk_valid  <= read_fetch;
    end
  end

  assign run_start = run && !run_last;
  assign arm_start = arm && !arm_last;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [3:0]                            tx_en;
  logic [3:0]                            rx_en;
  logic [3:0][7:0]                       start_delay;
  logic [3:0][22:0]                      seed;
  logic [3:0][22:0]                      alt_seed;
  logic [3:0][15:0]                      skp_blocks;
  logic [3:0][2:0]                       skp_len;
  logic [3:0][15:0]                      rx_skp_max;
  logic [3:0][EVENT_COUNTERS-1:0][3:0]   event_sel;
  logic [3:0]                            signature_clear;
  logic [3:0][EVENT_COUNTERS-1:0]        count_clear;

  logic [3:0][4:0]                       lane_num;
  logic [3:0]                            lane_num_seen;
  logic [3:0]                            marker_taken;
  logic [3:0]                            overflow;
  logic [3:0]                            overflow_seen;
  logic [3:0]                            in_stream;
  logic [3:0][31:0]                      signature;
  logic [3:0][EVENT_COUNTERS-1:0][31:0]  counts;
  logic [3:0][6:0]                       records;
  logic [3:0][15:0]                      record_info;
  logic [3:0][1:0]                       record_sync;
  logic [3:0][3:0]                       record_length;

  quad_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .tx_en           (tx_en),
    .rx_en           (rx_en),
    .start_delay     (start_delay),
    .seed            (seed),
    .alt_seed        (alt_seed),
    .skp_blocks      (skp_blocks),
    .skp_len         (skp_len),
    .rx_skp_max      (rx_skp_max),
    .event_sel       (event_sel),
    .signature_clear (signature_clear),
    .count_clear     (count_clear),
    .lane_num        (lane_num),
    .lane_num_seen   (lane_num_seen),
    .marker_taken    (marker_taken),
    .overflow_seen   (overflow_seen),
    .in_stream       (in_stream),
    .signature       (signature),
    .counts          (counts),
    .records         (records),
    .record_info     (record_info),
    .record_sync     (record_sync),
    .record_length   (record_length),
    .log_valid       (log_valid),
    .log_lane        (log_lane),
    .log_code        (log_code),
    .log_info        (log_info)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    tx_lane u_tx (
      .clk         (clk),
      .rst_n       (rst_n),
      .run         (run),
      .run_start   (run_start),
      .pay_word    (pay_word[32*lane +: 32]),
      .tx_en       (tx_en[lane]),
      .start_delay (start_delay[lane]),
      .seed        (seed[lane]),
      .skp_blocks  (skp_blocks[lane]),
      .skp_len     (skp_len[lane]),
      .tx_data     (phy_tx_data[32*lane +: 32]),
      .tx_sync     (phy_tx_sync[2*lane +: 2]),
      .tx_start    (phy_tx_start[lane]),
      .tx_valid    (phy_tx_valid[lane])
    );

    rx_lane u_rx (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .rx_valid        (rx_valid[lane]),
      .rx_start        (rx_start[lane]),
      .rx_sync         (rx_sync[2*lane +: 2]),
      .rx_data         (rx_data[32*lane +: 32]),
      .overflow        (overflow[lane]),
      .rx_en           (rx_en[lane]),
      .seed            (seed[lane]),
      .alt_seed        (alt_seed[lane]),
      .rx_skp_max      (rx_skp_max[lane]),
      .event_sel       (event_sel[lane]),
      .signature_clear (signature_clear[lane]),
      .count_clear     (count_clear[lane]),
      .lane_num        (lane_num[lane]),
      .lane_num_valid  (aln_lane_num_valid[lane]),
      .lane_num_seen   (lane_num_seen[lane]),
      .in_stream       (in_stream[lane]),
      .signature       (signature[lane]),
      .counts          (counts[lane]),
      .records         (records[lane]),
      .record_info     (record_info[lane]),
      .record_sync     (record_sync[lane]),
      .record_length   (record_length[lane])
    );

    deskew_lane u_deskew (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .rx_valid      (rx_valid[lane]),
      .rx_start      (rx_start[lane]),
      .rx_sync       (rx_sync[2*lane +: 2]),
      .rx_data       (rx_data[32*lane +: 32]),
      .rx_en         (rx_en[lane]),
      .arm           (arm),
      .arm_start     (arm_start),
      .go            (go),
      .read          (read),
      .seen          (aln_seen[lane]),
      .written       (aln_written[lane]),
      .dsk_word      (dsk_data[34*lane +: 34]),
      .dsk_start     (dsk_start[lane]),
      .marker_taken  (marker_taken[lane]),
      .overflow      (overflow[lane]),
      .overflow_seen (overflow_seen[lane])
    );

    assign aln_lane_num[5*lane +: 5] = lane_num[lane];
  end

endmodule
