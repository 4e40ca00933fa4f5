// ===========================================================================
// axi_slave_tb.sv : the AXI4-Lite slave alone, with the core side driven
// ===========================================================================
// The register core clears its response before the slave can issue the
// next request, so at the top's pins the request tag never has a stale
// response to drop (verification section 4.3). Here the bench plays the
// core and offers responses whose tag is not the one in flight: the slave
// must ignore them and complete only on the response with the request's
// tag (interface section 8.1, design review finding 7).
//
// Cases, each with the response held for STALE_CYCLES cycles first:
//   1 read,  stale tag then matching tag: RDATA is the matching data
//   2 write, stale tag then matching tag: BRESP OKAY only after the match
//   3 a read in flight through an AXI4-Lite reset, with a response of the
//     other tag up from the reset on: the next read ignores it and
//     returns the matching data
// The last line is PASS or FAIL axi slave tags, with the count of misses.

`timescale 1ns/1ps

module axi_slave_tb;

  localparam int STALE_CYCLES = 6;

  logic        aclk = 1'b0;
  logic        axi_rst_n;
  logic        core_rst_n;
  logic [15:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [15:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        req_valid;
  logic        req_tag;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_tag;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  int misses = 0;
  int checks = 0;

  always #1 aclk = ~aclk;

  axi_slave dut (
    .aclk             (aclk),
    .axi_rst_n        (axi_rst_n),
    .core_rst_n       (core_rst_n),
    .axi_awaddr       (awaddr),
    .axi_awvalid      (awvalid),
    .axi_awready      (awready),
    .axi_wdata        (wdata),
    .axi_wstrb        (wstrb),
    .axi_wvalid       (wvalid),
    .axi_wready       (wready),
    .axi_bresp        (bresp),
    .axi_bvalid       (bvalid),
    .axi_bready       (bready),
    .axi_araddr       (araddr),
    .axi_arvalid      (arvalid),
    .axi_arready      (arready),
    .axi_rdata        (rdata),
    .axi_rresp        (rresp),
    .axi_rvalid       (rvalid),
    .axi_rready       (rready),
    .bridge_req_valid (req_valid),
    .bridge_req_tag   (req_tag),
    .bridge_req_write (req_write),
    .bridge_req_addr  (req_addr),
    .bridge_req_wdata (req_wdata),
    .bridge_rsp_valid (rsp_valid),
    .bridge_rsp_tag   (rsp_tag),
    .bridge_rsp_error (rsp_error),
    .bridge_rsp_rdata (rsp_rdata)
  );

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      misses++;
      $display("axi_slave_tb: miss: %s", what);
    end
  endtask

  // Inputs change half a period after the rising edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge aclk);
    #0.5;
  endtask

  task automatic idle_inputs();
    awaddr = '0; awvalid = 1'b0; wdata = '0; wstrb = 4'h0; wvalid = 1'b0;
    bready = 1'b1; araddr = '0; arvalid = 1'b0; rready = 1'b1;
    rsp_valid = 1'b0; rsp_tag = 1'b0; rsp_error = 1'b0; rsp_rdata = '0;
  endtask

  // Handshakes of the address and data channels: the ready is sampled a
  // quarter period after the inputs change, once it has settled, and
  // holds until the edge that takes the valid
  task automatic read_address(input logic [15:0] addr);
    bit taken;
    araddr = addr; arvalid = 1'b1;
    for (int n = 0; n < 20; n++) begin
      #0.25;
      taken = arready;
      step();
      if (taken) break;
    end
    arvalid = 1'b0;
    check(taken, $sformatf("ARREADY never came for %h", addr));
  endtask

  task automatic write_address_data(input logic [15:0] addr, input logic [31:0] data);
    bit aw_taken = 0, w_taken = 0;
    awaddr = addr; awvalid = 1'b1;
    wdata = data; wstrb = 4'hF; wvalid = 1'b1;
    for (int n = 0; n < 20 && !(aw_taken && w_taken); n++) begin
      #0.25;
      if (awready) aw_taken = 1;
      if (wready)  w_taken  = 1;
      step();
      if (aw_taken) awvalid = 1'b0;
      if (w_taken)  wvalid  = 1'b0;
    end
    check(aw_taken && w_taken, "AWREADY or WREADY never came");
  endtask

  task automatic wait_request(input string what);
    int n = 0;
    while (!req_valid && n < 20) begin
      step();
      n++;
    end
    check(req_valid, {what, ": the slave issued no request"});
  endtask

  // Holds a response with the wrong tag, and checks that nothing completes
  task automatic offer_stale(input string what);
    rsp_valid = 1'b1;
    rsp_tag   = ~req_tag;
    rsp_rdata = 32'hBAD0_0BAD;
    rsp_error = 1'b0;
    for (int i = 0; i < STALE_CYCLES; i++) begin
      step();
      check(req_valid, {what, ": a stale response ended the request"});
      check(!rvalid && !bvalid, {what, ": a stale response was answered on the bus"});
    end
    rsp_valid = 1'b0;
    step();
  endtask

  // Answers with the request's tag and waits for the bus response
  task automatic offer_match(input logic [31:0] data, input bit write, input string what);
    int n = 0;
    rsp_valid = 1'b1;
    rsp_tag   = req_tag;
    rsp_rdata = data;
    while (!(write ? bvalid : rvalid) && n < 10) begin
      step();
      n++;
    end
    rsp_valid = 1'b0;
    if (write) begin
      check(bvalid, {what, ": no write response after the matching tag"});
      check(bresp == 2'b00, {what, ": write response not OKAY"});
    end else begin
      check(rvalid, {what, ": no read response after the matching tag"});
      check(rresp == 2'b00, {what, ": read response not OKAY"});
      check(rdata == data, $sformatf("%s: RDATA %h, expected %h", what, rdata, data));
    end
    step(3);
  endtask

  initial begin
    idle_inputs();
    axi_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    step(4);
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    step(2);

    // 1: read
    read_address(16'h0010);
    wait_request("read");
    offer_stale("read");
    offer_match(32'h1234_5678, 1'b0, "read");

    // 2: write
    write_address_data(16'h0020, 32'hCAFE_F00D);
    wait_request("write");
    check(req_write && req_wdata == 32'hCAFE_F00D, "write: request carries the write");
    offer_stale("write");
    offer_match('0, 1'b1, "write");

    // 3: a read in flight, an AXI4-Lite reset, and a response of the tag
    // that the reset leaves (the next request takes the other) up from the
    // reset until the next read has gone out
    read_address(16'h0030);
    wait_request("reset");
    axi_rst_n = 1'b0;
    rsp_valid = 1'b1;
    rsp_tag   = 1'b0;
    rsp_rdata = 32'hBAD0_0BAD;
    step(2);
    axi_rst_n = 1'b1;
    read_address(16'h0034);
    wait_request("read after reset");
    offer_stale("read after reset");
    offer_match(32'h0BAD_CAFE ^ 32'hFFFF_FFFF, 1'b0, "read after reset");

    if (checks < 40) begin
      misses++;
      $display("axi_slave_tb: miss: only %0d checks made", checks);
    end
    if (misses == 0) $display("PASS axi slave tags: %0d checks", checks);
    else             $display("FAIL axi slave tags: %0d of %0d checks missed", misses, checks);
    $finish;
  end

endmodule
