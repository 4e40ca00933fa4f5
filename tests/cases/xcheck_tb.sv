// ===========================================================================
// xcheck_tb.sv : control outputs known from reset on
// ===========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES  = 32;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES    = 600;
  localparam int OUTPUTS       = 13;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  wire  [511:0] phy_tx_data;
  wire  [31:0]  phy_tx_sync;
  wire  [15:0]  phy_tx_start;
  wire  [15:0]  phy_tx_valid;
  wire  [543:0] trc_data;
  wire  [15:0]  trc_start;
  wire          trc_valid;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic [15:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  wire  [20:0]  scan_out;

  // Clocks
  // aclk is clk divided by two, with its rising edges on those of clk.
  always #0.4445 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  // Design
  // Data inputs are held at 0 and the functional mode is selected.
  treehopper dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_sync  (phy_tx_sync),
    .phy_tx_start (phy_tx_start),
    .phy_tx_valid (phy_tx_valid),
    .phy_rx_data  ('0),
    .phy_rx_sync  ('0),
    .phy_rx_start ('0),
    .phy_rx_valid ('0),
    .trc_data     (trc_data),
    .trc_start    (trc_start),
    .trc_valid    (trc_valid),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (4'hF),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Control outputs
  // Every output but the data buses phy_tx_data, trc_data and axi_rdata.
  string names [OUTPUTS] = '{
    "phy_tx_sync", "phy_tx_start", "phy_tx_valid", "trc_start", "trc_valid",
    "axi_awready", "axi_wready", "axi_bresp", "axi_bvalid", "axi_arready",
    "axi_rresp", "axi_rvalid", "scan_out"
  };

  function automatic logic [OUTPUTS-1:0] unknown();
    unknown = {
      $isunknown(scan_out), $isunknown(axi_rvalid), $isunknown(axi_rresp),
      $isunknown(axi_arready), $isunknown(axi_bvalid), $isunknown(axi_bresp),
      $isunknown(axi_wready), $isunknown(axi_awready), $isunknown(trc_valid),
      $isunknown(trc_start), $isunknown(phy_tx_valid), $isunknown(phy_tx_start),
      $isunknown(phy_tx_sync)
    };
  endfunction

  int cycle = 0;
  int first_unknown [OUTPUTS];
  int checked = 0;
  bit checking = 1'b0;
  bit stalled = 1'b0;

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] found;
    cycle++;
    if (checking) begin
      checked++;
      found = unknown();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (found[i] && first_unknown[i] < 0) begin
          first_unknown[i] = cycle;
        end
      end
    end
  end

  // AXI4-Lite access
  // One transfer at a time, address and data together; the responses are
  // taken at once.
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    @(negedge aclk);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    fork
      begin
        do @(posedge aclk); while (axi_awready !== 1'b1);
        @(negedge aclk);
        axi_awvalid = 1'b0;
      end
      begin
        do @(posedge aclk); while (axi_wready !== 1'b1);
        @(negedge aclk);
        axi_wvalid = 1'b0;
      end
    join
    do @(posedge aclk); while (axi_bvalid !== 1'b1);
  endtask

  task automatic read(input logic [15:0] address);
    @(negedge aclk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do @(posedge aclk); while (axi_arready !== 1'b1);
    @(negedge aclk);
    axi_arvalid = 1'b0;
    do @(posedge aclk); while (axi_rvalid !== 1'b1);
  endtask

  // Reset, a start of transmit and a status read
  // Both resets are asserted from time 0, while every register is still
  // unknown, and released together between clock edges.
  initial begin
    int failed;

    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge aclk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;

    fork
      begin
        write(16'h0004, 32'h0000_0001);
        read(16'h0008);
      end
      begin
        repeat (2000) @(negedge clk);
        stalled = 1'b1;
        $display("xcheck: AXI4-Lite access did not complete");
      end
    join_any
    disable fork;
    while (cycle < RESET_CYCLES + SETTLE_CYCLES + RUN_CYCLES) @(negedge clk);

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_unknown[i] >= 0) begin
        failed++;
        $display("xcheck: %s unknown at cycle %0d", names[i], first_unknown[i]);
      end
    end
    $display("%s four-state reset: %0d of %0d control outputs unknown in %0d cycles from %0d cycles after reset%s",
             failed == 0 && !stalled ? "PASS" : "FAIL", failed, OUTPUTS, checked, SETTLE_CYCLES,
             stalled ? ", AXI4-Lite access stalled" : "");
    $finish;
  end

endmodule
