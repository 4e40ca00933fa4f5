// ===========================================================================
// quad_regs.sv : lane registers and record arbiter of a quad
// ===========================================================================

module quad_regs
  import treehopper_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [9:0]                            reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,

  output logic [3:0]                            tx_en,
  output logic [3:0]                            rx_en,
  output logic [3:0][7:0]                       start_delay,
  output logic [3:0][22:0]                      seed,
  output logic [3:0][22:0]                      alt_seed,
  output logic [3:0][15:0]                      skp_blocks,
  output logic [3:0][2:0]                       skp_len,
  output logic [3:0][15:0]                      rx_skp_max,
  output logic [3:0][EVENT_COUNTERS-1:0][3:0]   event_sel,
  output logic [3:0]                            signature_clear,
  output logic [3:0][EVENT_COUNTERS-1:0]        count_clear,

  input  logic [3:0][4:0]                       lane_num,
  input  logic [3:0]                            lane_num_seen,
  input  logic [3:0]                            marker_taken,
  input  logic [3:0]                            overflow_seen,
  input  logic [3:0]                            in_stream,
  input  logic [3:0][31:0]                      signature,
  input  logic [3:0][EVENT_COUNTERS-1:0][31:0]  counts,

  input  logic [3:0][6:0]                       records,
  input  logic [3:0][15:0]                      record_info,
  input  logic [3:0][1:0]                       record_sync,
  input  logic [3:0][3:0]                       record_length,

  output logic                                  log_valid,
  output logic [1:0]                            log_lane,
  output logic [3:0]                            log_code,
  output logic [15:0]                           log_info
);

  localparam int SEL_BITS = 4 * EVENT_COUNTERS;

  // Write data bits that some register stores
  localparam int WDATA_BITS = (SEL_BITS > 23) ? SEL_BITS : 23;

  // Counter n selects event 6 + n after reset
  function automatic logic [SEL_BITS-1:0] event_sel_reset();
    logic [SEL_BITS-1:0] value;
    for (int n = 0; n < EVENT_COUNTERS; n++) begin
      value[4*n +: 4] = 4'(6 + n);
    end
    event_sel_reset = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Request pipeline
  // ---------------------------------------------------------------------------

  // Address and data are held from the request to its answer, because the
  // top has only one request outstanding.
  logic                  request_valid;
  logic                  request_write;
  logic [9:0]            request_addr;
  logic [WDATA_BITS-1:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req;
    end
  end

  // Port flops stay on the ungated clock
  always_ff @(posedge clk) begin
    if (reg_req) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata[WDATA_BITS-1:0];
    end
  end

  logic       access_valid;
  logic       access_write;
  logic [3:0] access_lane;
  logic [5:0] access_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_lane  <= 4'd0;
    end else begin
      access_valid <= request_valid;
      access_write <= request_valid && request_write;
      for (int lane = 0; lane < 4; lane++) begin
        access_lane[lane] <= request_valid && (request_addr[9:8] == 2'(lane)) && (request_addr[7:6] == 2'b00);
      end
    end
  end

  assign access_word = request_addr[5:0];

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] log_lost;
  logic [3:0]       log_lost_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                write_lane;
    logic                ctrl_gclk;
    logic                seed_gclk;
    logic                alt_seed_gclk;
    logic                skp_gclk;
    logic                skp_max_gclk;
    logic                sel_gclk;
    logic                lane_tx_en;
    logic                lane_rx_en;
    logic [7:0]          lane_delay;
    logic [22:0]         lane_seed;
    logic [22:0]         lane_alt_seed;
    logic [15:0]         lane_skp_blocks;
    logic [2:0]          lane_skp_len;
    logic [15:0]         lane_skp_max;
    logic [SEL_BITS-1:0] sel_bits;

    assign write_lane = access_write && access_lane[lane];

    // LANE_CTRL
    clock_gate u_ctrl_gate (
      .clk     (clk),
      .en      ((write_lane && (access_word == LANE_REG_CTRL)) || !rst_n),
      .test_en (scan_en),
      .gclk    (ctrl_gclk)
    );

    always_ff @(posedge ctrl_gclk) begin
      if (!rst_n) begin
        lane_tx_en <= 1'b1;
        lane_rx_en <= 1'b1;
        lane_delay <= 8'd0;
      end else begin
        lane_tx_en <= request_wdata[0];
        lane_rx_en <= request_wdata[1];
        lane_delay <= request_wdata[15:8];
      end
    end

    assign tx_en[lane]       = lane_tx_en;
    assign rx_en[lane]       = lane_rx_en;
    assign start_delay[lane] = lane_delay;

    // SEED and ALT_SEED keep their values over a core reset. They hold the
    // scrambler's window form, which the top converts on writes and reads.
    clock_gate u_seed_gate (
      .clk     (clk),
      .en      (write_lane && (access_word == LANE_REG_SEED)),
      .test_en (scan_en),
      .gclk    (seed_gclk)
    );

    always_ff @(posedge seed_gclk) begin
      lane_seed <= request_wdata[22:0];
    end

    assign seed[lane] = lane_seed;

    clock_gate u_alt_seed_gate (
      .clk     (clk),
      .en      (write_lane && (access_word == LANE_REG_ALT_SEED)),
      .test_en (scan_en),
      .gclk    (alt_seed_gclk)
    );

    always_ff @(posedge alt_seed_gclk) begin
      lane_alt_seed <= request_wdata[22:0];
    end

    assign alt_seed[lane] = lane_alt_seed;

    // SKP_CTRL
    clock_gate u_skp_gate (
      .clk     (clk),
      .en      ((write_lane && (access_word == LANE_REG_SKP_CTRL)) || !rst_n),
      .test_en (scan_en),
      .gclk    (skp_gclk)
    );

    always_ff @(posedge skp_gclk) begin
      if (!rst_n) begin
        lane_skp_blocks <= SKP_BLOCKS_RESET;
        lane_skp_len    <= SKP_LEN_RESET;
      end else begin
        lane_skp_blocks <= request_wdata[15:0];
        lane_skp_len    <= request_wdata[18:16];
      end
    end

    assign skp_blocks[lane] = lane_skp_blocks;
    assign skp_len[lane]    = lane_skp_len;

    // RX_SKP_MAX
    clock_gate u_skp_max_gate (
      .clk     (clk),
      .en      ((write_lane && (access_word == LANE_REG_RX_SKP_MAX)) || !rst_n),
      .test_en (scan_en),
      .gclk    (skp_max_gclk)
    );

    always_ff @(posedge skp_max_gclk) begin
      if (!rst_n) begin
        lane_skp_max <= RX_SKP_MAX_RESET;
      end else begin
        lane_skp_max <= request_wdata[15:0];
      end
    end

    assign rx_skp_max[lane] = lane_skp_max;

    // EVENT_SEL
    clock_gate u_sel_gate (
      .clk     (clk),
      .en      ((write_lane && (access_word == LANE_REG_EVENT_SEL)) || !rst_n),
      .test_en (scan_en),
      .gclk    (sel_gclk)
    );

    always_ff @(posedge sel_gclk) begin
      if (!rst_n) begin
        sel_bits <= event_sel_reset();
      end else begin
        sel_bits <= request_wdata[SEL_BITS-1:0];
      end
    end

    assign event_sel[lane] = sel_bits;

    // Clear strobes
    assign signature_clear[lane] = write_lane && (access_word == LANE_REG_SIGNATURE);
    assign log_lost_clear[lane]  = write_lane && (access_word == LANE_REG_LOG_LOST);

    for (genvar n = 0; n < EVENT_COUNTERS; n++) begin : g_clear
      assign count_clear[lane][n] = write_lane && (access_word == LANE_REG_COUNT + 6'(n));
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] lane_rdata;
  logic [31:0]      rdata;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_rdata[lane] = 32'd0;
      case (access_word)
        LANE_REG_CTRL:       lane_rdata[lane] = {16'd0, start_delay[lane], 6'd0, rx_en[lane], tx_en[lane]};
        LANE_REG_SEED:       lane_rdata[lane] = {9'd0, seed[lane]};
        LANE_REG_ALT_SEED:   lane_rdata[lane] = {9'd0, alt_seed[lane]};
        LANE_REG_SKP_CTRL:   lane_rdata[lane] = {13'd0, skp_len[lane], skp_blocks[lane]};
        LANE_REG_RX_SKP_MAX: lane_rdata[lane] = {16'd0, rx_skp_max[lane]};
        LANE_REG_STATUS:     lane_rdata[lane] = {23'd0, in_stream[lane], overflow_seen[lane], marker_taken[lane],
                                                 lane_num_seen[lane], lane_num[lane]};
        LANE_REG_SIGNATURE:  lane_rdata[lane] = signature[lane];
        LANE_REG_EVENT_SEL:  lane_rdata[lane] = 32'(event_sel[lane]);
        LANE_REG_LOG_LOST:   lane_rdata[lane] = {16'd0, log_lost[lane]};
        default: begin
          for (int n = 0; n < EVENT_COUNTERS; n++) begin
            if (access_word == LANE_REG_COUNT + 6'(n)) begin
              lane_rdata[lane] = counts[lane][n];
            end
          end
        end
      endcase
    end
  end

  // Unused addresses read 0
  always_comb begin
    rdata = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      rdata = rdata | (access_lane[lane] ? lane_rdata[lane] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= access_valid;
      if (access_valid) begin
        reg_rdata <= rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record arbiter
  // ---------------------------------------------------------------------------

  // Record bit b of a lane is event code 6 + b
  localparam int RECORD_OVERFLOW = int'(EV_OVERFLOW) - int'(EV_SYNC_ERROR);

  logic       pick_valid;
  logic [1:0] pick_lane;
  logic [2:0] pick_bit;
  logic [3:0] pick_overflow;

  for (genvar lane = 0; lane < 4; lane++) begin : g_overflow
    assign pick_overflow[lane] = records[lane][RECORD_OVERFLOW];
  end

  // An overflow record goes first, then the lowest lane and code
  always_comb begin
    pick_valid = 1'b0;
    pick_lane  = 2'd0;
    pick_bit   = 3'd0;
    if (pick_overflow != 4'd0) begin
      pick_valid = 1'b1;
      pick_bit   = 3'(RECORD_OVERFLOW);
      for (int lane = 3; lane >= 0; lane--) begin
        if (pick_overflow[lane]) begin
          pick_lane = 2'(lane);
        end
      end
    end else begin
      for (int lane = 3; lane >= 0; lane--) begin
        if (records[lane] != 7'd0) begin
          pick_valid = 1'b1;
          pick_lane  = 2'(lane);
        end
      end
      for (int b = 6; b >= 0; b--) begin
        if (records[pick_lane][b]) begin
          pick_bit = 3'(b);
        end
      end
    end
  end

  logic [3:0]  pick_code;
  logic [15:0] pick_info;

  assign pick_code = EV_SYNC_ERROR + 4'(pick_bit);

  always_comb begin
    case (pick_code)
      EV_SYNC_ERROR: pick_info = {14'd0, record_sync[pick_lane]};
      EV_SKP_LENGTH: pick_info = {12'd0, record_length[pick_lane]};
      EV_OVERFLOW:   pick_info = 16'd0;
      default:       pick_info = record_info[pick_lane];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_lane  <= 2'd0;
      log_code  <= 4'd0;
      log_info  <= 16'd0;
    end else begin
      log_valid <= pick_valid;
      if (pick_valid) begin
        log_lane <= pick_lane;
        log_code <= pick_code;
        log_info <= pick_info;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped records
  // ---------------------------------------------------------------------------

  // Every record of a lane is dropped but the one picked, so the count is
  // taken from the lane's records alone and the pick is subtracted later.
  logic [3:0][2:0] record_count;
  logic [3:0][2:0] lane_records;
  logic [3:0]      picked;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      record_count[lane] = 3'd0;
      for (int b = 0; b < 7; b++) begin
        record_count[lane] = record_count[lane] + 3'(records[lane][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_records <= '0;
      picked       <= 4'd0;
    end else begin
      lane_records <= record_count;
      for (int lane = 0; lane < 4; lane++) begin
        picked[lane] <= pick_valid && (pick_lane == 2'(lane));
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lost
    logic [16:0] lost_sum;
    logic [15:0] lost_count;
    logic        lost_gclk;

    assign lost_sum = {1'b0, log_lost[lane]} + {14'd0, lane_records[lane]} - {16'd0, picked[lane]};

    clock_gate u_gate (
      .clk     (clk),
      .en      ((lane_records[lane] > 3'(picked[lane])) || log_lost_clear[lane] || !rst_n),
      .test_en (scan_en),
      .gclk    (lost_gclk)
    );

    // A clear wins; the count saturates
    always_ff @(posedge lost_gclk) begin
      if (!rst_n || log_lost_clear[lane]) begin
        lost_count <= 16'd0;
      end else begin
        lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end
    end

    assign log_lost[lane] = lost_count;
  end

endmodule
