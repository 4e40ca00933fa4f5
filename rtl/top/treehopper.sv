// ===========================================================================
// treehopper.sv : Treehopper-PCS top level
// ===========================================================================

module treehopper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  output logic [511:0] phy_tx_data,
  output logic [31:0]  phy_tx_sync,
  output logic [15:0]  phy_tx_start,
  output logic [15:0]  phy_tx_valid,
  input  logic [511:0] phy_rx_data,
  input  logic [31:0]  phy_rx_sync,
  input  logic [15:0]  phy_rx_start,
  input  logic [15:0]  phy_rx_valid,

  output logic [543:0] trc_data,
  output logic [15:0]  trc_start,
  output logic         trc_valid,

  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // Resets
  logic                    core_rst_sync_n;
  logic                    core_rst_stage_n;
  logic                    west_rst_n;
  logic                    align_rst_n;
  logic                    order_rst_n;
  logic                    reversal_rst_n;
  logic                    axi_rst_n;
  logic                    core_rst_axi_sync_n;
  logic                    core_rst_axi_n;
  logic                    axi_rst_core_sync_n;
  logic                    axi_rst_core_n;

  // Register bridge
  logic                    bridge_req_valid;
  logic                    bridge_req_tag;
  logic                    bridge_req_write;
  logic [13:0]             bridge_req_addr;
  logic [31:0]             bridge_req_wdata;
  logic                    bridge_rsp_valid;
  logic                    bridge_rsp_tag;
  logic                    bridge_rsp_error;
  logic [31:0]             bridge_rsp_rdata;

  // Global control and status
  logic                    tx_run;
  logic                    tx_busy;
  logic                    align_arm;
  logic                    rev_override;
  logic                    rev_value;
  logic                    reversed;
  logic [7:0]              pay_len;
  logic [15:0]             align_timeout;
  logic [2:0]              align_error_clear;
  logic [15:0]             rx_enable;
  logic [15:0]             rx_enable_relay;
  logic [2:0]              align_select;
  logic [3:0]              align_lane;
  logic [8:0]              align_rdata;
  logic                    log_dropped_clear;
  logic [8:0]              log_pointer;
  logic [31:0]             log_dropped;
  logic [39:0]             time_stamp;

  // Seeds and loader
  logic                    seed_write;
  logic [3:0]              seed_index;
  logic [22:0]             seed_wdata;
  logic [22:0]             seed_rdata;
  logic                    loader_busy;
  logic                    loader_active;
  logic                    loader_req;
  logic [9:0]              loader_addr;
  logic [3:0][31:0]        loader_wdata;
  logic                    host_bus_idle;

  // Payload and log windows
  logic                    pay_req;
  logic                    pay_write;
  logic [7:0]              pay_row;
  logic [3:0]              pay_lane;
  logic [31:0]             pay_wdata;
  logic                    pay_ack;
  logic [31:0]             pay_rdata;
  logic                    log_req;
  logic [7:0]              log_record;
  logic                    log_high;
  logic                    log_ack;
  logic [31:0]             log_rdata;

  // Register bus, west side
  logic [3:0]              bus_req;
  logic                    bus_write;
  logic [9:0]              bus_addr;
  logic [3:0][31:0]        bus_wdata;
  logic [3:0]              bus_ack;
  logic [3:0]              bus_done;
  logic [3:0][31:0]        bus_rdata;

  // Payload output stage
  logic [3:0][127:0]       stage_pay_data;
  logic                    stage_pay_valid;
  logic                    stage_pay_run;

  // Relay outputs towards the ports
  logic [3:0][127:0]       relay_pay_data;
  logic [3:0]              relay_pay_valid;
  logic [3:0]              relay_pay_run;
  logic [3:0]              relay_reg_req;
  logic [3:0]              relay_reg_write;
  logic [3:0][9:0]         relay_reg_addr;
  logic [3:0][31:0]        relay_reg_wdata;

  // Lane numbers of lanes 0 and 15 after the relays
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][4:0]         relay_lane_num;
  logic [3:0]              relay_lane_num_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Event records after the relays
  logic [3:0]              record_valid;
  logic [3:0][1:0]         record_lane;
  logic [3:0][3:0]         record_code;
  logic [3:0][15:0]        record_info;

  // Port flop outputs
  logic [3:0][3:0]         port_aln_seen;
  logic [3:0][3:0]         port_aln_written;
  // Only lanes 0 and 15 feed the reversal detection
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][19:0]        port_aln_lane_num;
  logic [3:0][3:0]         port_aln_lane_num_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              port_log_valid;
  logic [3:0][1:0]         port_log_lane;
  logic [3:0][3:0]         port_log_code;
  logic [3:0][15:0]        port_log_info;
  logic [3:0]              port_reg_ack;
  logic [3:0][31:0]        port_reg_rdata;

  // Partition ports
  logic [3:0]              relay_quad_rst_n;
  logic [3:0]              quad_rst_n;
  logic [3:0][127:0]       quad_pay_data;
  logic [3:0]              quad_pay_valid;
  logic [3:0]              quad_pay_run;
  logic [3:0]              quad_reg_req;
  logic [3:0]              quad_reg_write;
  logic [3:0][9:0]         quad_reg_addr;
  logic [3:0][31:0]        quad_reg_wdata;
  logic [3:0]              quad_reg_ack;
  logic [3:0][31:0]        quad_reg_rdata;
  logic [3:0]              quad_aln_arm;
  logic [3:0][3:0]         quad_aln_seen;
  logic [3:0][3:0]         quad_aln_written;
  logic [3:0][19:0]        quad_aln_lane_num;
  logic [3:0][3:0]         quad_aln_lane_num_valid;
  logic [3:0]              quad_log_valid;
  logic [3:0][1:0]         quad_log_lane;
  logic [3:0][3:0]         quad_log_code;
  logic [3:0][15:0]        quad_log_info;
  logic [3:0][135:0]       dsk_data;
  logic [3:0][3:0]         dsk_start;
  logic [3:0]              dsk_valid;
  logic                    aln_arm;
  logic [3:0]              aln_go;
  logic [3:0]              aln_read;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // Each reset as the other domain sees it. Logic of that domain keeps
  // running and reads it as data, so the synchronizer's output, which falls
  // at once, is registered once more on the reading clock: the copy falls
  // and rises only at that clock's edge, and every reader takes it at the
  // same edge.
  reset_sync u_core_reset_aclk (
    .clk       (aclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_axi_sync_n)
  );

  reset_sync u_axi_reset_clk (
    .clk       (clk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_core_sync_n)
  );

  always_ff @(posedge aclk) begin
    core_rst_axi_n <= core_rst_axi_sync_n;
  end

  always_ff @(posedge clk) begin
    axi_rst_core_n <= axi_rst_core_sync_n;
  end

  // The synchronized core reset reaches every clk flop through exactly two
  // more flop stages, so all leave reset in the same cycle. Each partition
  // takes it through its relay and then its port flops. The top's units take
  // the first stage here, and the second from one flop for the west region
  // and one for each unit in the north band (the relays inside), so no reset
  // net spans the strip in one cycle.
  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_sync_n;
  end

  always_ff @(posedge clk) begin
    west_rst_n     <= core_rst_stage_n;
    align_rst_n    <= core_rst_stage_n;
    order_rst_n    <= core_rst_stage_n;
    reversal_rst_n <= core_rst_stage_n;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  axi_slave u_axi_slave (
    .aclk             (aclk),
    .axi_rst_n        (axi_rst_n),
    .core_rst_n       (core_rst_axi_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .bridge_req_valid (bridge_req_valid),
    .bridge_req_tag   (bridge_req_tag),
    .bridge_req_write (bridge_req_write),
    .bridge_req_addr  (bridge_req_addr),
    .bridge_req_wdata (bridge_req_wdata),
    .bridge_rsp_valid (bridge_rsp_valid),
    .bridge_rsp_tag   (bridge_rsp_tag),
    .bridge_rsp_error (bridge_rsp_error),
    .bridge_rsp_rdata (bridge_rsp_rdata)
  );

  reg_core u_reg_core (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .axi_rst_n         (axi_rst_core_n),
    .bridge_req_valid  (bridge_req_valid),
    .bridge_req_tag    (bridge_req_tag),
    .bridge_req_write  (bridge_req_write),
    .bridge_req_addr   (bridge_req_addr),
    .bridge_req_wdata  (bridge_req_wdata),
    .bridge_rsp_valid  (bridge_rsp_valid),
    .bridge_rsp_tag    (bridge_rsp_tag),
    .bridge_rsp_error  (bridge_rsp_error),
    .bridge_rsp_rdata  (bridge_rsp_rdata),
    .tx_run            (tx_run),
    .align_arm         (align_arm),
    .rev_override      (rev_override),
    .rev_value         (rev_value),
    .pay_len           (pay_len),
    .align_timeout     (align_timeout),
    .align_error_clear (align_error_clear),
    .log_dropped_clear (log_dropped_clear),
    .rx_enable         (rx_enable),
    .tx_busy           (tx_busy),
    .reversed          (reversed),
    .log_pointer       (log_pointer),
    .log_dropped       (log_dropped),
    .time_stamp        (time_stamp),
    .align_select      (align_select),
    .align_lane        (align_lane),
    .align_rdata       (align_rdata),
    .seed_write        (seed_write),
    .seed_index        (seed_index),
    .seed_wdata        (seed_wdata),
    .seed_rdata        (seed_rdata),
    .loader_busy       (loader_busy),
    .loader_active     (loader_active),
    .loader_req        (loader_req),
    .loader_addr       (loader_addr),
    .loader_wdata      (loader_wdata),
    .host_bus_idle     (host_bus_idle),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata),
    .pay_req           (pay_req),
    .pay_write         (pay_write),
    .pay_row           (pay_row),
    .pay_lane          (pay_lane),
    .pay_wdata         (pay_wdata),
    .pay_ack           (pay_ack),
    .pay_rdata         (pay_rdata),
    .log_req           (log_req),
    .log_record        (log_record),
    .log_high          (log_high),
    .log_ack           (log_ack),
    .log_rdata         (log_rdata)
  );

  // Seeds keep their values over a reset of one domain alone, and take
  // their defaults only while both domains are in reset, as at power-up
  seed_table u_seed_table (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .seed_rst_n    (west_rst_n | axi_rst_core_n),
    .scan_en       (scan_en),
    .seed_write    (seed_write),
    .seed_index    (seed_index),
    .seed_wdata    (seed_wdata),
    .seed_rdata    (seed_rdata),
    .reversed      (reversed),
    .host_bus_idle (host_bus_idle),
    .loader_busy   (loader_busy),
    .loader_active (loader_active),
    .loader_req    (loader_req),
    .loader_addr   (loader_addr),
    .loader_wdata  (loader_wdata),
    .bus_done      (bus_done)
  );

  // ---------------------------------------------------------------------------
  // Transmit payload
  // ---------------------------------------------------------------------------

  tx_payload u_tx_payload (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .scan_en    (scan_en),
    .tx_run     (tx_run),
    .pay_len    (pay_len),
    .reversed   (reversed),
    .tx_busy    (tx_busy),
    .host_req   (pay_req),
    .host_write (pay_write),
    .host_row   (pay_row),
    .host_lane  (pay_lane),
    .host_wdata (pay_wdata),
    .host_ack   (pay_ack),
    .host_rdata (pay_rdata),
    .pay_data   (stage_pay_data),
    .pay_valid  (stage_pay_valid),
    .pay_run    (stage_pay_run)
  );

  // ---------------------------------------------------------------------------
  // Event log
  // ---------------------------------------------------------------------------

  event_log u_event_log (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_lane   (record_lane),
    .record_code   (record_code),
    .record_info   (record_info),
    .dropped_clear (log_dropped_clear),
    .time_stamp    (time_stamp),
    .log_pointer   (log_pointer),
    .log_dropped   (log_dropped),
    .host_req      (log_req),
    .host_record   (log_record),
    .host_high     (log_high),
    .host_ack      (log_ack),
    .host_rdata    (log_rdata)
  );

  // ---------------------------------------------------------------------------
  // Alignment and lane order
  // ---------------------------------------------------------------------------

  // The receive enables cross from the register decode to the search
  // through a relay of their own, as the register bus does
  enable_relay u_enable_relay (
    .clk        (clk),
    .enable_in  (rx_enable),
    .enable_out (rx_enable_relay)
  );

  align_search u_align_search (
    .clk           (clk),
    .rst_n         (align_rst_n),
    .arm           (align_arm),
    .rx_enable     (rx_enable_relay),
    .align_timeout (align_timeout),
    .error_clear   (align_error_clear),
    .marker_seen   (port_aln_seen),
    .word_written  (port_aln_written),
    .record_valid  (port_log_valid),
    .record_lane   (port_log_lane),
    .record_code   (port_log_code),
    .aln_arm       (aln_arm),
    .aln_go        (aln_go),
    .aln_read      (aln_read),
    .read_select   (align_select),
    .read_lane     (align_lane),
    .read_word     (align_rdata)
  );

  lane_order u_lane_order (
    .clk           (clk),
    .rst_n         (order_rst_n),
    .lane0_valid   (relay_lane_num_valid[0]),
    .lane0_number  (relay_lane_num[0]),
    .lane15_valid  (relay_lane_num_valid[3]),
    .lane15_number (relay_lane_num[3]),
    .rev_override  (rev_override),
    .rev_value     (rev_value),
    .reversed      (reversed)
  );

  // ---------------------------------------------------------------------------
  // Aligned stream
  // ---------------------------------------------------------------------------

  rx_reversal u_rx_reversal (
    .clk       (clk),
    .rst_n     (reversal_rst_n),
    .reversed  (reversed),
    .dsk_data  (dsk_data),
    .dsk_start (dsk_start),
    .dsk_valid (dsk_valid),
    .trc_data  (trc_data),
    .trc_start (trc_start),
    .trc_valid (trc_valid)
  );

  // ---------------------------------------------------------------------------
  // North band relays
  // ---------------------------------------------------------------------------

  bus_relay u_relay0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .quad_rst_in_n      (core_rst_sync_n),
    .quad_rst_out_n     (relay_quad_rst_n[0]),
    .pay_data_in        (stage_pay_data[0]),
    .pay_valid_in       (stage_pay_valid),
    .pay_run_in         (stage_pay_run),
    .reg_req_in         (bus_req[0]),
    .reg_write_in       (bus_write),
    .reg_addr_in        (bus_addr),
    .reg_wdata_in       (bus_wdata[0]),
    .pay_data_out       (relay_pay_data[0]),
    .pay_valid_out      (relay_pay_valid[0]),
    .pay_run_out        (relay_pay_run[0]),
    .reg_req_out        (relay_reg_req[0]),
    .reg_write_out      (relay_reg_write[0]),
    .reg_addr_out       (relay_reg_addr[0]),
    .reg_wdata_out      (relay_reg_wdata[0]),
    .reg_ack_in         (port_reg_ack[0]),
    .reg_rdata_in       (port_reg_rdata[0]),
    .log_valid_in       (port_log_valid[0]),
    .log_lane_in        (port_log_lane[0]),
    .log_code_in        (port_log_code[0]),
    .log_info_in        (port_log_info[0]),
    .reg_ack_out        (bus_ack[0]),
    .reg_rdata_out      (bus_rdata[0]),
    .log_valid_out      (record_valid[0]),
    .log_lane_out       (record_lane[0]),
    .log_code_out       (record_code[0]),
    .log_info_out       (record_info[0]),
    .lane_num_in        (port_aln_lane_num[0][4:0]),
    .lane_num_valid_in  (port_aln_lane_num_valid[0][0]),
    .lane_num_out       (relay_lane_num[0]),
    .lane_num_valid_out (relay_lane_num_valid[0])
  );

  bus_relay u_relay1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .quad_rst_in_n      (core_rst_sync_n),
    .quad_rst_out_n     (relay_quad_rst_n[1]),
    .pay_data_in        (stage_pay_data[1]),
    .pay_valid_in       (stage_pay_valid),
    .pay_run_in         (stage_pay_run),
    .reg_req_in         (bus_req[1]),
    .reg_write_in       (bus_write),
    .reg_addr_in        (bus_addr),
    .reg_wdata_in       (bus_wdata[1]),
    .pay_data_out       (relay_pay_data[1]),
    .pay_valid_out      (relay_pay_valid[1]),
    .pay_run_out        (relay_pay_run[1]),
    .reg_req_out        (relay_reg_req[1]),
    .reg_write_out      (relay_reg_write[1]),
    .reg_addr_out       (relay_reg_addr[1]),
    .reg_wdata_out      (relay_reg_wdata[1]),
    .reg_ack_in         (port_reg_ack[1]),
    .reg_rdata_in       (port_reg_rdata[1]),
    .log_valid_in       (port_log_valid[1]),
    .log_lane_in        (port_log_lane[1]),
    .log_code_in        (port_log_code[1]),
    .log_info_in        (port_log_info[1]),
    .reg_ack_out        (bus_ack[1]),
    .reg_rdata_out      (bus_rdata[1]),
    .log_valid_out      (record_valid[1]),
    .log_lane_out       (record_lane[1]),
    .log_code_out       (record_code[1]),
    .log_info_out       (record_info[1]),
    .lane_num_in        (5'd0),
    .lane_num_valid_in  (1'b0),
    .lane_num_out       (relay_lane_num[1]),
    .lane_num_valid_out (relay_lane_num_valid[1])
  );

  bus_relay u_relay2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .quad_rst_in_n      (core_rst_sync_n),
    .quad_rst_out_n     (relay_quad_rst_n[2]),
    .pay_data_in        (stage_pay_data[2]),
    .pay_valid_in       (stage_pay_valid),
    .pay_run_in         (stage_pay_run),
    .reg_req_in         (bus_req[2]),
    .reg_write_in       (bus_write),
    .reg_addr_in        (bus_addr),
    .reg_wdata_in       (bus_wdata[2]),
    .pay_data_out       (relay_pay_data[2]),
    .pay_valid_out      (relay_pay_valid[2]),
    .pay_run_out        (relay_pay_run[2]),
    .reg_req_out        (relay_reg_req[2]),
    .reg_write_out      (relay_reg_write[2]),
    .reg_addr_out       (relay_reg_addr[2]),
    .reg_wdata_out      (relay_reg_wdata[2]),
    .reg_ack_in         (port_reg_ack[2]),
    .reg_rdata_in       (port_reg_rdata[2]),
    .log_valid_in       (port_log_valid[2]),
    .log_lane_in        (port_log_lane[2]),
    .log_code_in        (port_log_code[2]),
    .log_info_in        (port_log_info[2]),
    .reg_ack_out        (bus_ack[2]),
    .reg_rdata_out      (bus_rdata[2]),
    .log_valid_out      (record_valid[2]),
    .log_lane_out       (record_lane[2]),
    .log_code_out       (record_code[2]),
    .log_info_out       (record_info[2]),
    .lane_num_in        (5'd0),
    .lane_num_valid_in  (1'b0),
    .lane_num_out       (relay_lane_num[2]),
    .lane_num_valid_out (relay_lane_num_valid[2])
  );

  bus_relay u_relay3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .quad_rst_in_n      (core_rst_sync_n),
    .quad_rst_out_n     (relay_quad_rst_n[3]),
    .pay_data_in        (stage_pay_data[3]),
    .pay_valid_in       (stage_pay_valid),
    .pay_run_in         (stage_pay_run),
    .reg_req_in         (bus_req[3]),
    .reg_write_in       (bus_write),
    .reg_addr_in        (bus_addr),
    .reg_wdata_in       (bus_wdata[3]),
    .pay_data_out       (relay_pay_data[3]),
    .pay_valid_out      (relay_pay_valid[3]),
    .pay_run_out        (relay_pay_run[3]),
    .reg_req_out        (relay_reg_req[3]),
    .reg_write_out      (relay_reg_write[3]),
    .reg_addr_out       (relay_reg_addr[3]),
    .reg_wdata_out      (relay_reg_wdata[3]),
    .reg_ack_in         (port_reg_ack[3]),
    .reg_rdata_in       (port_reg_rdata[3]),
    .log_valid_in       (port_log_valid[3]),
    .log_lane_in        (port_log_lane[3]),
    .log_code_in        (port_log_code[3]),
    .log_info_in        (port_log_info[3]),
    .reg_ack_out        (bus_ack[3]),
    .reg_rdata_out      (bus_rdata[3]),
    .log_valid_out      (record_valid[3]),
    .log_lane_out       (record_lane[3]),
    .log_code_out       (record_code[3]),
    .log_info_out       (record_info[3]),
    .lane_num_in        (port_aln_lane_num[3][19:15]),
    .lane_num_valid_in  (port_aln_lane_num_valid[3][3]),
    .lane_num_out       (relay_lane_num[3]),
    .lane_num_valid_out (relay_lane_num_valid[3])
  );

  // ---------------------------------------------------------------------------
  // Port flops beside the partitions
  // ---------------------------------------------------------------------------

  quad_port u_port0 (
    .clk                     (clk),
    .quad_rst_in_n           (relay_quad_rst_n[0]),
    .scan_en                 (scan_en),
    .pay_data                (relay_pay_data[0]),
    .pay_valid               (relay_pay_valid[0]),
    .pay_run                 (relay_pay_run[0]),
    .reg_req                 (relay_reg_req[0]),
    .reg_write               (relay_reg_write[0]),
    .reg_addr                (relay_reg_addr[0]),
    .reg_wdata               (relay_reg_wdata[0]),
    .aln_arm                 (aln_arm),
    .quad_rst_n              (quad_rst_n[0]),
    .quad_pay_data           (quad_pay_data[0]),
    .quad_pay_valid          (quad_pay_valid[0]),
    .quad_pay_run            (quad_pay_run[0]),
    .quad_reg_req            (quad_reg_req[0]),
    .quad_reg_write          (quad_reg_write[0]),
    .quad_reg_addr           (quad_reg_addr[0]),
    .quad_reg_wdata          (quad_reg_wdata[0]),
    .quad_aln_arm            (quad_aln_arm[0]),
    .quad_aln_seen           (quad_aln_seen[0]),
    .quad_aln_written        (quad_aln_written[0]),
    .quad_aln_lane_num       (quad_aln_lane_num[0]),
    .quad_aln_lane_num_valid (quad_aln_lane_num_valid[0]),
    .quad_log_valid          (quad_log_valid[0]),
    .quad_log_lane           (quad_log_lane[0]),
    .quad_log_code           (quad_log_code[0]),
    .quad_log_info           (quad_log_info[0]),
    .quad_reg_ack            (quad_reg_ack[0]),
    .quad_reg_rdata          (quad_reg_rdata[0]),
    .aln_seen                (port_aln_seen[0]),
    .aln_written             (port_aln_written[0]),
    .aln_lane_num            (port_aln_lane_num[0]),
    .aln_lane_num_valid      (port_aln_lane_num_valid[0]),
    .log_valid               (port_log_valid[0]),
    .log_lane                (port_log_lane[0]),
    .log_code                (port_log_code[0]),
    .log_info                (port_log_info[0]),
    .reg_ack                 (port_reg_ack[0]),
    .reg_rdata               (port_reg_rdata[0])
  );

  quad_port u_port1 (
    .clk                     (clk),
    .quad_rst_in_n           (relay_quad_rst_n[1]),
    .scan_en                 (scan_en),
    .pay_data                (relay_pay_data[1]),
    .pay_valid               (relay_pay_valid[1]),
    .pay_run                 (relay_pay_run[1]),
    .reg_req                 (relay_reg_req[1]),
    .reg_write               (relay_reg_write[1]),
    .reg_addr                (relay_reg_addr[1]),
    .reg_wdata               (relay_reg_wdata[1]),
    .aln_arm                 (aln_arm),
    .quad_rst_n              (quad_rst_n[1]),
    .quad_pay_data           (quad_pay_data[1]),
    .quad_pay_valid          (quad_pay_valid[1]),
    .quad_pay_run            (quad_pay_run[1]),
    .quad_reg_req            (quad_reg_req[1]),
    .quad_reg_write          (quad_reg_write[1]),
    .quad_reg_addr           (quad_reg_addr[1]),
    .quad_reg_wdata          (quad_reg_wdata[1]),
    .quad_aln_arm            (quad_aln_arm[1]),
    .quad_aln_seen           (quad_aln_seen[1]),
    .quad_aln_written        (quad_aln_written[1]),
    .quad_aln_lane_num       (quad_aln_lane_num[1]),
    .quad_aln_lane_num_valid (quad_aln_lane_num_valid[1]),
    .quad_log_valid          (quad_log_valid[1]),
    .quad_log_lane           (quad_log_lane[1]),
    .quad_log_code           (quad_log_code[1]),
    .quad_log_info           (quad_log_info[1]),
    .quad_reg_ack            (quad_reg_ack[1]),
    .quad_reg_rdata          (quad_reg_rdata[1]),
    .aln_seen                (port_aln_seen[1]),
    .aln_written             (port_aln_written[1]),
    .aln_lane_num            (port_aln_lane_num[1]),
    .aln_lane_num_valid      (port_aln_lane_num_valid[1]),
    .log_valid               (port_log_valid[1]),
    .log_lane                (port_log_lane[1]),
    .log_code                (port_log_code[1]),
    .log_info                (port_log_info[1]),
    .reg_ack                 (port_reg_ack[1]),
    .reg_rdata               (port_reg_rdata[1])
  );

  quad_port u_port2 (
    .clk                     (clk),
    .quad_rst_in_n           (relay_quad_rst_n[2]),
    .scan_en                 (scan_en),
    .pay_data                (relay_pay_data[2]),
    .pay_valid               (relay_pay_valid[2]),
    .pay_run                 (relay_pay_run[2]),
    .reg_req                 (relay_reg_req[2]),
    .reg_write               (relay_reg_write[2]),
    .reg_addr                (relay_reg_addr[2]),
    .reg_wdata               (relay_reg_wdata[2]),
    .aln_arm                 (aln_arm),
    .quad_rst_n              (quad_rst_n[2]),
    .quad_pay_data           (quad_pay_data[2]),
    .quad_pay_valid          (quad_pay_valid[2]),
    .quad_pay_run            (quad_pay_run[2]),
    .quad_reg_req            (quad_reg_req[2]),
    .quad_reg_write          (quad_reg_write[2]),
    .quad_reg_addr           (quad_reg_addr[2]),
    .quad_reg_wdata          (quad_reg_wdata[2]),
    .quad_aln_arm            (quad_aln_arm[2]),
    .quad_aln_seen           (quad_aln_seen[2]),
    .quad_aln_written        (quad_aln_written[2]),
    .quad_aln_lane_num       (quad_aln_lane_num[2]),
    .quad_aln_lane_num_valid (quad_aln_lane_num_valid[2]),
    .quad_log_valid          (quad_log_valid[2]),
    .quad_log_lane           (quad_log_lane[2]),
    .quad_log_code           (quad_log_code[2]),
    .quad_log_info           (quad_log_info[2]),
    .quad_reg_ack            (quad_reg_ack[2]),
    .quad_reg_rdata          (quad_reg_rdata[2]),
    .aln_seen                (port_aln_seen[2]),
    .aln_written             (port_aln_written[2]),
    .aln_lane_num            (port_aln_lane_num[2]),
    .aln_lane_num_valid      (port_aln_lane_num_valid[2]),
    .log_valid               (port_log_valid[2]),
    .log_lane                (port_log_lane[2]),
    .log_code                (port_log_code[2]),
    .log_info                (port_log_info[2]),
    .reg_ack                 (port_reg_ack[2]),
    .reg_rdata               (port_reg_rdata[2])
  );

  quad_port u_port3 (
    .clk                     (clk),
    .quad_rst_in_n           (relay_quad_rst_n[3]),
    .scan_en                 (scan_en),
    .pay_data                (relay_pay_data[3]),
    .pay_valid               (relay_pay_valid[3]),
    .pay_run                 (relay_pay_run[3]),
    .reg_req                 (relay_reg_req[3]),
    .reg_write               (relay_reg_write[3]),
    .reg_addr                (relay_reg_addr[3]),
    .reg_wdata               (relay_reg_wdata[3]),
    .aln_arm                 (aln_arm),
    .quad_rst_n              (quad_rst_n[3]),
    .quad_pay_data           (quad_pay_data[3]),
    .quad_pay_valid          (quad_pay_valid[3]),
    .quad_pay_run            (quad_pay_run[3]),
    .quad_reg_req            (quad_reg_req[3]),
    .quad_reg_write          (quad_reg_write[3]),
    .quad_reg_addr           (quad_reg_addr[3]),
    .quad_reg_wdata          (quad_reg_wdata[3]),
    .quad_aln_arm            (quad_aln_arm[3]),
    .quad_aln_seen           (quad_aln_seen[3]),
    .quad_aln_written        (quad_aln_written[3]),
    .quad_aln_lane_num       (quad_aln_lane_num[3]),
    .quad_aln_lane_num_valid (quad_aln_lane_num_valid[3]),
    .quad_log_valid          (quad_log_valid[3]),
    .quad_log_lane           (quad_log_lane[3]),
    .quad_log_code           (quad_log_code[3]),
    .quad_log_info           (quad_log_info[3]),
    .quad_reg_ack            (quad_reg_ack[3]),
    .quad_reg_rdata          (quad_reg_rdata[3]),
    .aln_seen                (port_aln_seen[3]),
    .aln_written             (port_aln_written[3]),
    .aln_lane_num            (port_aln_lane_num[3]),
    .aln_lane_num_valid      (port_aln_lane_num_valid[3]),
    .log_valid               (port_log_valid[3]),
    .log_lane                (port_log_lane[3]),
    .log_code                (port_log_code[3]),
    .log_info                (port_log_info[3]),
    .reg_ack                 (port_reg_ack[3]),
    .reg_rdata               (port_reg_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Lane quads
  // ---------------------------------------------------------------------------

  lane_quad u_quad0 (
    .clk                (clk),
    .rst_n              (quad_rst_n[0]),
    .phy_tx_data        (phy_tx_data[127:0]),
    .phy_tx_sync        (phy_tx_sync[7:0]),
    .phy_tx_start       (phy_tx_start[3:0]),
    .phy_tx_valid       (phy_tx_valid[3:0]),
    .phy_rx_data        (phy_rx_data[127:0]),
    .phy_rx_sync        (phy_rx_sync[7:0]),
    .phy_rx_start       (phy_rx_start[3:0]),
    .phy_rx_valid       (phy_rx_valid[3:0]),
    .dsk_data           (dsk_data[0]),
    .dsk_start          (dsk_start[0]),
    .dsk_valid          (dsk_valid[0]),
    .pay_data           (quad_pay_data[0]),
    .pay_valid          (quad_pay_valid[0]),
    .pay_run            (quad_pay_run[0]),
    .reg_req            (quad_reg_req[0]),
    .reg_write          (quad_reg_write[0]),
    .reg_addr           (quad_reg_addr[0]),
    .reg_wdata          (quad_reg_wdata[0]),
    .reg_ack            (quad_reg_ack[0]),
    .reg_rdata          (quad_reg_rdata[0]),
    .aln_arm            (quad_aln_arm[0]),
    .aln_seen           (quad_aln_seen[0]),
    .aln_written        (quad_aln_written[0]),
    .aln_go             (aln_go[0]),
    .aln_read           (aln_read[0]),
    .aln_lane_num       (quad_aln_lane_num[0]),
    .aln_lane_num_valid (quad_aln_lane_num_valid[0]),
    .log_valid          (quad_log_valid[0]),
    .log_lane           (quad_log_lane[0]),
    .log_code           (quad_log_code[0]),
    .log_info           (quad_log_info[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  lane_quad u_quad1 (
    .clk                (clk),
    .rst_n              (quad_rst_n[1]),
    .phy_tx_data        (phy_tx_data[255:128]),
    .phy_tx_sync        (phy_tx_sync[15:8]),
    .phy_tx_start       (phy_tx_start[7:4]),
    .phy_tx_valid       (phy_tx_valid[7:4]),
    .phy_rx_data        (phy_rx_data[255:128]),
    .phy_rx_sync        (phy_rx_sync[15:8]),
    .phy_rx_start       (phy_rx_start[7:4]),
    .phy_rx_valid       (phy_rx_valid[7:4]),
    .dsk_data           (dsk_data[1]),
    .dsk_start          (dsk_start[1]),
    .dsk_valid          (dsk_valid[1]),
    .pay_data           (quad_pay_data[1]),
    .pay_valid          (quad_pay_valid[1]),
    .pay_run            (quad_pay_run[1]),
    .reg_req            (quad_reg_req[1]),
    .reg_write          (quad_reg_write[1]),
    .reg_addr           (quad_reg_addr[1]),
    .reg_wdata          (quad_reg_wdata[1]),
    .reg_ack            (quad_reg_ack[1]),
    .reg_rdata          (quad_reg_rdata[1]),
    .aln_arm            (quad_aln_arm[1]),
    .aln_seen           (quad_aln_seen[1]),
    .aln_written        (quad_aln_written[1]),
    .aln_go             (aln_go[1]),
    .aln_read           (aln_read[1]),
    .aln_lane_num       (quad_aln_lane_num[1]),
    .aln_lane_num_valid (quad_aln_lane_num_valid[1]),
    .log_valid          (quad_log_valid[1]),
    .log_lane           (quad_log_lane[1]),
    .log_code           (quad_log_code[1]),
    .log_info           (quad_log_info[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  lane_quad u_quad2 (
    .clk                (clk),
    .rst_n              (quad_rst_n[2]),
    .phy_tx_data        (phy_tx_data[383:256]),
    .phy_tx_sync        (phy_tx_sync[23:16]),
    .phy_tx_start       (phy_tx_start[11:8]),
    .phy_tx_valid       (phy_tx_valid[11:8]),
    .phy_rx_data        (phy_rx_data[383:256]),
    .phy_rx_sync        (phy_rx_sync[23:16]),
    .phy_rx_start       (phy_rx_start[11:8]),
    .phy_rx_valid       (phy_rx_valid[11:8]),
    .dsk_data           (dsk_data[2]),
    .dsk_start          (dsk_start[2]),
    .dsk_valid          (dsk_valid[2]),
    .pay_data           (quad_pay_data[2]),
    .pay_valid          (quad_pay_valid[2]),
    .pay_run            (quad_pay_run[2]),
    .reg_req            (quad_reg_req[2]),
    .reg_write          (quad_reg_write[2]),
    .reg_addr           (quad_reg_addr[2]),
    .reg_wdata          (quad_reg_wdata[2]),
    .reg_ack            (quad_reg_ack[2]),
    .reg_rdata          (quad_reg_rdata[2]),
    .aln_arm            (quad_aln_arm[2]),
    .aln_seen           (quad_aln_seen[2]),
    .aln_written        (quad_aln_written[2]),
    .aln_go             (aln_go[2]),
    .aln_read           (aln_read[2]),
    .aln_lane_num       (quad_aln_lane_num[2]),
    .aln_lane_num_valid (quad_aln_lane_num_valid[2]),
    .log_valid          (quad_log_valid[2]),
    .log_lane           (quad_log_lane[2]),
    .log_code           (quad_log_code[2]),
    .log_info           (quad_log_info[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  lane_quad u_quad3 (
    .clk                (clk),
    .rst_n              (quad_rst_n[3]),
    .phy_tx_data        (phy_tx_data[511:384]),
    .phy_tx_sync        (phy_tx_sync[31:24]),
    .phy_tx_start       (phy_tx_start[15:12]),
    .phy_tx_valid       (phy_tx_valid[15:12]),
    .phy_rx_data        (phy_rx_data[511:384]),
    .phy_rx_sync        (phy_rx_sync[31:24]),
    .phy_rx_start       (phy_rx_start[15:12]),
    .phy_rx_valid       (phy_rx_valid[15:12]),
    .dsk_data           (dsk_data[3]),
    .dsk_start          (dsk_start[3]),
    .dsk_valid          (dsk_valid[3]),
    .pay_data           (quad_pay_data[3]),
    .pay_valid          (quad_pay_valid[3]),
    .pay_run            (quad_pay_run[3]),
    .reg_req            (quad_reg_req[3]),
    .reg_write          (quad_reg_write[3]),
    .reg_addr           (quad_reg_addr[3]),
    .reg_wdata          (quad_reg_wdata[3]),
    .reg_ack            (quad_reg_ack[3]),
    .reg_rdata          (quad_reg_rdata[3]),
    .aln_arm            (quad_aln_arm[3]),
    .aln_seen           (quad_aln_seen[3]),
    .aln_written        (quad_aln_written[3]),
    .aln_go             (aln_go[3]),
    .aln_read           (aln_read[3]),
    .aln_lane_num       (quad_aln_lane_num[3]),
    .aln_lane_num_valid (quad_aln_lane_num_valid[3]),
    .log_valid          (quad_log_valid[3]),
    .log_lane           (quad_log_lane[3]),
    .log_code           (quad_log_code[3]),
    .log_info           (quad_log_info[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched in layout; until then they are tied off
  assign scan_out[20:16] = 5'd0;

endmodule
