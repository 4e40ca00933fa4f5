// ===========================================================================
// reset_skew_tb.sv : one domain's reset with a reader group late
// ===========================================================================

module reset_skew_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import treehopper_model_pkg::default_seed;

  // =========================================================================
  // Design and its pins
  // =========================================================================

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic [511:0] phy_tx_data;
  logic [31:0]  phy_tx_sync;
  logic [15:0]  phy_tx_start;
  logic [15:0]  phy_tx_valid;
  logic [511:0] phy_rx_data;
  logic [31:0]  phy_rx_sync;
  logic [15:0]  phy_rx_start;
  logic [15:0]  phy_rx_valid;
  logic [543:0] trc_data;
  logic [15:0]  trc_start;
  logic         trc_valid;
  logic [15:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  treehopper dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_sync  (phy_tx_sync),
    .phy_tx_start (phy_tx_start),
    .phy_tx_valid (phy_tx_valid),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_sync  (phy_rx_sync),
    .phy_rx_start (phy_rx_start),
    .phy_rx_valid (phy_rx_valid),
    .trc_data     (trc_data),
    .trc_start    (trc_start),
    .trc_valid    (trc_valid),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Constants
  // =========================================================================

  localparam bit [15:0] A_ID            = 16'h0000;
  localparam bit [15:0] A_PAY_LEN       = 16'h000C;
  localparam bit [15:0] A_ALIGN_TIMEOUT = 16'h0010;
  localparam bit [15:0] A_SEED          = 16'h0080;
  localparam bit [15:0] A_PAYLOAD       = 16'h8000;

  localparam bit [31:0] ID_VALUE    = 32'h5448_5043;
  localparam bit [1:0]  RESP_OKAY   = 2'b00;
  localparam bit [1:0]  RESP_SLVERR = 2'b10;

  localparam realtime CLK_NS    = 0.889;
  localparam realtime CLK_HIGH  = 0.444;
  localparam realtime ACLK_NS   = 2 * CLK_NS;
  localparam realtime SKEW_NS   = 0.2;
  localparam realtime LEAD_NS   = 0.1;
  localparam realtime LIMIT_NS  = 20_000.0;

  // Reset latencies. Rising aclk edges are counted from the change at the
  // pin, and the first edge after it is edge 1.
  localparam int READY_LOW_EDGE    = 1;
  localparam int READY_HIGH_EDGE   = 3;
  localparam int FIRST_TAKEN_EDGE  = 4;
  localparam int SEED_FIRST_K      = -1;
  localparam int SEED_LAST_K       = 6;
  localparam int SEED_RESET_K_CORE = 1;
  localparam int SEED_RESET_K_AXI  = -1;

  // =========================================================================
  // Clocks and run control
  // =========================================================================

  // aclk toggles on every rising edge of clk, in the same process
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_HIGH);
      clk  = 1'b1;
      aclk = ~aclk;
      #(CLK_NS - CLK_HIGH);
      clk = 1'b0;
    end
  end

  string test_case = "bring-up";
  int    errors;
  int    checks;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%0.3f ns] BENCH FAIL %s: %s", $realtime, test_case, message);
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  initial begin
    #(LIMIT_NS);
    $display("[%0.3f ns] BENCH FAIL %s: watchdog", $realtime, test_case);
    $finish;
  end

  // =========================================================================
  // Reader groups made late
  // =========================================================================

  // A case forces a hook net to its group's source delayed by 200 ps, as a
  // transport delay. The copy is taken from the source port, because the
  // forced net would otherwise feed itself.
  logic request_late_n;
  logic response_late_n;

  always @(dut.u_axi_slave.core_rst_n) request_late_n <= #(SKEW_NS) dut.u_axi_slave.core_rst_n;
  always @(dut.u_reg_core.axi_rst_n) response_late_n <= #(SKEW_NS) dut.u_reg_core.axi_rst_n;

  // =========================================================================
  // Bus monitor
  // =========================================================================

  typedef struct {
    longint    edge_number;
    bit [1:0]  resp;
    bit [31:0] data;
  } response_t;

  typedef struct {
    longint   edge_number;
    bit [2:0] readies;
  } ready_change_t;

  longint        aclk_edges;
  realtime       aclk_rise_ns;
  realtime       clk_rise_ns;
  event          aclk_sampled;
  bit            aw_taken;
  bit            w_taken;
  bit            ar_taken;
  bit            b_taken;
  bit            r_taken;
  int            addresses_waiting;
  int            data_waiting;
  int            writes_open;
  int            reads_open;
  response_t     b_log [$];
  response_t     r_log [$];
  bit            watch_readies;
  realtime       mid_cycle_reported = -1.0;
  ready_change_t ready_changes [$];

  always @(posedge clk) clk_rise_ns = $realtime;

  // Handshakes are sampled at the edge itself, ahead of the design's
  // updates, so that a ready falling just before the edge counts as low.
  always @(posedge aclk) begin
    response_t response;
    aclk_edges++;
    aclk_rise_ns = $realtime;
    aw_taken = (axi_awvalid === 1'b1) && (axi_awready === 1'b1) && (aresetn === 1'b1);
    w_taken  = (axi_wvalid === 1'b1) && (axi_wready === 1'b1) && (aresetn === 1'b1);
    ar_taken = (axi_arvalid === 1'b1) && (axi_arready === 1'b1) && (aresetn === 1'b1);
    b_taken  = (axi_bvalid === 1'b1) && (axi_bready === 1'b1) && (aresetn === 1'b1);
    r_taken  = (axi_rvalid === 1'b1) && (axi_rready === 1'b1) && (aresetn === 1'b1);
    response.edge_number = aclk_edges;

    // AXI4-Lite reset ends every transfer
    if (aresetn !== 1'b1) begin
      addresses_waiting = 0;
      data_waiting      = 0;
      writes_open       = 0;
      reads_open        = 0;
    end

    // Responses, each to a transfer outstanding
    if (b_taken) begin
      if (writes_open == 0) fail($sformatf("write response %0d with no write outstanding", axi_bresp));
      else writes_open--;
      response.resp = axi_bresp;
      response.data = '0;
      b_log.push_back(response);
    end
    if (r_taken) begin
      if (reads_open == 0) fail($sformatf("read response %0d (0x%08h) with no read outstanding", axi_rresp, axi_rdata));
      else reads_open--;
      response.resp = axi_rresp;
      response.data = axi_rdata;
      r_log.push_back(response);
    end

    // New transfers
    if (aw_taken) addresses_waiting++;
    if (w_taken) data_waiting++;
    while (addresses_waiting > 0 && data_waiting > 0) begin
      addresses_waiting--;
      data_waiting--;
      writes_open++;
    end
    if (ar_taken) reads_open++;
    -> aclk_sampled;
  end

  // Readies change only at rising aclk edges
  always @(axi_awready or axi_wready or axi_arready) begin
    ready_changes.push_back('{aclk_edges, {axi_awready, axi_wready, axi_arready}});
    if (watch_readies && $realtime != aclk_rise_ns && $realtime != mid_cycle_reported) begin
      mid_cycle_reported = $realtime;
      fail($sformatf("readies (AW W AR) changed to %b%b%b %0.3f ns after a rising aclk edge",
                     axi_awready, axi_wready, axi_arready, $realtime - aclk_rise_ns));
    end
  end

  // =========================================================================
  // AXI4-Lite host
  // =========================================================================

  // Inputs change half a clk cycle before each aclk rising edge
  task automatic slot();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic withdraw();
    slot();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
  endtask

  // Returns at the edge that takes the later of address and data, with the
  // valids still up
  task automatic offer_write(input bit [15:0] address, input bit [31:0] data, output bit taken);
    bit address_done = 0;
    bit data_done    = 0;
    slot();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    for (int n = 0; n < 200; n++) begin
      @(aclk_sampled);
      if (aw_taken) address_done = 1;
      if (w_taken) data_done = 1;
      if (address_done && data_done) break;
      slot();
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    taken = address_done && data_done;
    if (!taken) fail($sformatf("write to 0x%04h not taken", address));
  endtask

  task automatic offer_read(input bit [15:0] address, output bit taken);
    slot();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    taken       = 0;
    for (int n = 0; n < 200 && !taken; n++) begin
      @(aclk_sampled);
      taken = ar_taken;
    end
    if (!taken) fail($sformatf("read of 0x%04h not taken", address));
  endtask

  task automatic wait_response(input bit write, input int edges, output bit seen, output response_t response);
    seen = 0;
    for (int n = 0; n < edges && !seen; n++) begin
      @(aclk_sampled);
      if (write ? b_taken : r_taken) begin
        seen     = 1;
        response = write ? b_log[$] : r_log[$];
      end
    end
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit        taken;
    bit        seen;
    response_t response;
    offer_write(address, data, taken);
    withdraw();
    if (!taken) return;
    wait_response(1, 200, seen, response);
    check(seen, $sformatf("write 0x%08h to 0x%04h got no response", data, address));
    if (seen)
      check(response.resp == RESP_OKAY, $sformatf("write 0x%08h to 0x%04h answered %0d", data, address, response.resp));
  endtask

  task automatic reg_read(input bit [15:0] address, output logic [31:0] data);
    bit        taken;
    bit        seen;
    response_t response;
    data = 'x;
    offer_read(address, taken);
    withdraw();
    if (!taken) return;
    wait_response(0, 200, seen, response);
    check(seen, $sformatf("read of 0x%04h got no response", address));
    if (!seen) return;
    check(response.resp == RESP_OKAY, $sformatf("read of 0x%04h answered %0d", address, response.resp));
    data = response.data;
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic wait_ports_open();
    for (int n = 0; n < 50; n++) begin
      @(aclk_sampled);
      if ({axi_awready, axi_wready, axi_arready} === 3'b111) return;
    end
    fail("readies stay low");
  endtask

  // =========================================================================
  // Case A: core reset as a transfer is issued
  // =========================================================================

  // The slave takes the request at edge E0 and issues it at the next edge
  // E1. rst_n falls 100 ps before E1, with issue and completion reading the
  // core reset 200 ps late.
  task automatic core_reset_at_issue(bit read);
    bit        taken;
    int        first_b;
    int        first_r;
    realtime   taken_ns;

    test_case = read ? "core reset at read issue" : "core reset at write issue";
    reg_write(A_ALIGN_TIMEOUT, 32'd500);
    reg_expect(A_ALIGN_TIMEOUT, 32'd500, "ALIGN_TIMEOUT before the core reset");
    first_b = b_log.size();
    first_r = r_log.size();
    force dut.u_axi_slave.core_rst_request_n = request_late_n;

    // Request, and the reset before its issue
    if (read) offer_read(A_ALIGN_TIMEOUT, taken);
    else offer_write(A_ALIGN_TIMEOUT, 32'd333, taken);
    taken_ns = $realtime;
    withdraw();
    check(taken && !dut.u_axi_slave.bridge_req_valid && !dut.u_axi_slave.write_busy && !dut.u_axi_slave.read_busy
          && (read ? dut.u_axi_slave.ar_held : dut.u_axi_slave.aw_held && dut.u_axi_slave.w_held),
          "setup: the slave is not about to issue the request at the next edge");

    #(taken_ns + ACLK_NS - LEAD_NS - $realtime);
    rst_n = 1'b0;
    #(LEAD_NS + 0.05);
    check(dut.u_axi_slave.core_rst_n === 1'b0 && dut.u_axi_slave.core_rst_request_n === 1'b1,
          "setup: issue and completion do not read the core reset late");
    repeat (8) slot();
    rst_n = 1'b1;
    repeat (40) @(aclk_sampled);

    // Exactly one response, SLVERR
    if (read) begin
      check(r_log.size() - first_r == 1, $sformatf("%0d read responses to the read caught by the core reset, expected 1",
                                                  r_log.size() - first_r));
      if (r_log.size() > first_r)
        check(r_log[first_r].resp == RESP_SLVERR && r_log[first_r].data == '0,
              $sformatf("read caught by the core reset answered %0d with 0x%08h, expected SLVERR with 0",
                        r_log[first_r].resp, r_log[first_r].data));
      check(b_log.size() == first_b, "a write response came during the read case");
    end else begin
      check(b_log.size() - first_b == 1, $sformatf("%0d write responses to the write caught by the core reset, expected 1",
                                                  b_log.size() - first_b));
      if (b_log.size() > first_b)
        check(b_log[first_b].resp == RESP_SLVERR,
              $sformatf("write caught by the core reset answered %0d, expected SLVERR", b_log[first_b].resp));
      check(r_log.size() == first_r, "a read response came during the write case");
    end

    // The port works again
    reg_write(A_ALIGN_TIMEOUT, read ? 32'd555 : 32'd777);
    reg_expect(A_ALIGN_TIMEOUT, read ? 32'd555 : 32'd777, "ALIGN_TIMEOUT written after the core reset");
    release dut.u_axi_slave.core_rst_request_n;
  endtask

  // =========================================================================
  // Case B: AXI4-Lite reset as the core responds
  // =========================================================================

  task automatic pulse_axi_reset();
    slot();
    aresetn = 1'b0;
    repeat (4) slot();
    aresetn = 1'b1;
    wait_ports_open();
  endtask

  // The request is the first after an AXI4-Lite reset, so it carries tag 1,
  // as does the first request after the next reset. The core raises its
  // response at clk edge F, and aresetn falls 100 ps before edge F + 1, with
  // the response and drop flags reading the reset 200 ps late. Global
  // accesses give an edge F between aclk edges and payload accesses one on
  // an aclk edge.
  task automatic axi_reset_at_response(bit write, bit [15:0] address, bit [31:0] pay_len_value,
                                       bit on_aclk_edge);
    bit        taken;
    bit        rise_seen;
    bit        was_high;
    int        first_b;
    int        first_r;

    test_case = $sformatf("AXI4-Lite reset at the response to a %s of 0x%04h", write ? "write" : "read", address);
    if (!(write && address == A_PAY_LEN)) begin
      reg_write(A_PAY_LEN, pay_len_value);
      reg_expect(A_PAY_LEN, pay_len_value, "PAY_LEN before the AXI4-Lite reset");
    end
    pulse_axi_reset();
    check(dut.u_reg_core.bridge_rsp_valid === 1'b0, "setup: a response is still raised before the request");
    force dut.u_reg_core.axi_rst_response_n = response_late_n;
    first_b = b_log.size();
    first_r = r_log.size();

    // Request
    if (write) offer_write(address, pay_len_value, taken);
    else offer_read(address, taken);
    withdraw();

    // Edge F, seen half a clk cycle later
    rise_seen = 0;
    was_high  = 1;
    for (int n = 0; n < 100 && !rise_seen; n++) begin
      @(negedge clk);
      rise_seen = (dut.u_reg_core.bridge_rsp_valid === 1'b1) && !was_high;
      was_high  = (dut.u_reg_core.bridge_rsp_valid === 1'b1);
    end
    check(rise_seen, "setup: the core never raised its response");
    check(dut.u_axi_slave.bridge_req_valid === 1'b1 && dut.u_axi_slave.bridge_req_tag === 1'b1
          && dut.u_reg_core.bridge_rsp_tag === 1'b1,
          "setup: the request in flight does not carry tag 1");
    check((clk_rise_ns == aclk_rise_ns) == on_aclk_edge,
          $sformatf("setup: response raised %s, expected %s", (clk_rise_ns == aclk_rise_ns) ? "on an aclk edge" :
                    "between aclk edges", on_aclk_edge ? "on an aclk edge" : "between aclk edges"));

    // Reset, and the next request
    #(clk_rise_ns + CLK_NS - LEAD_NS - $realtime);
    aresetn = 1'b0;
    #(LEAD_NS + 0.05);
    check(dut.u_reg_core.axi_rst_n === 1'b0 && dut.u_reg_core.axi_rst_response_n === 1'b1,
          "setup: the response flags do not read the AXI4-Lite reset late");
    repeat (6) slot();
    aresetn = 1'b1;
    check(b_log.size() == first_b && r_log.size() == first_r, "a response from before the AXI4-Lite reset was given");
    wait_ports_open();

    reg_expect(A_PAY_LEN, pay_len_value, "PAY_LEN, the first read after the AXI4-Lite reset");
    release dut.u_reg_core.axi_rst_response_n;
  endtask

  // =========================================================================
  // Ready latencies
  // =========================================================================

  // First edge of each ready at the value, counted from the mark (-1: never)
  function automatic void ready_edges(longint mark, bit value, output int edges [3]);
    for (int i = 0; i < 3; i++) edges[i] = -1;
    foreach (ready_changes[n]) begin
      for (int i = 0; i < 3; i++) begin
        if (edges[i] < 0 && ready_changes[n].edge_number >= mark && ready_changes[n].readies[2 - i] === value)
          edges[i] = int'(ready_changes[n].edge_number - mark);
      end
    end
  endfunction

  int fall_core_edges [$];
  int fall_axi_edges [$];
  int fall_both_edges [$];
  int rise_edges [$];
  int first_taken_edges [$];

  function automatic string list_of(int values [$]);
    int unique_values [$] = values.unique();
    string text = "";
    unique_values.sort();
    foreach (unique_values[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", unique_values[i])};
    return text;
  endfunction

  typedef enum int {CORE_ALONE, AXI_ALONE, BOTH_AT_ONCE, CORE_FIRST, AXI_FIRST} reset_order_e;

  // One assertion and release on an idle port, with a read of ID offered
  // from the later release on
  task automatic reset_trial(reset_order_e order, realtime offset);
    string     names [5] = '{"core alone", "AXI4-Lite alone", "both at once", "core first", "AXI4-Lite first"};
    longint    mark;
    int        edges [3];
    bit        seen;
    int        taken_edge;
    response_t response;

    test_case = $sformatf("ready latency, %s, %0.3f ns after an aclk edge", names[order], offset);
    wait_ports_open();

    // Assertion
    @(posedge aclk);
    #(offset);
    mark = aclk_edges;
    ready_changes.delete();
    if (order != AXI_ALONE) rst_n = 1'b0;
    if (order != CORE_ALONE) aresetn = 1'b0;
    repeat (4) @(aclk_sampled);
    ready_edges(mark, 1'b0, edges);
    check(edges[0] == edges[1] && edges[1] == edges[2],
          $sformatf("readies fall at different edges (AW %0d W %0d AR %0d)", edges[0], edges[1], edges[2]));
    check(edges[0] == READY_LOW_EDGE, $sformatf("readies low from edge %0d, expected %0d", edges[0], READY_LOW_EDGE));
    case (order)
      CORE_ALONE: fall_core_edges.push_back(edges[0]);
      AXI_ALONE: fall_axi_edges.push_back(edges[0]);
      default: fall_both_edges.push_back(edges[0]);
    endcase
    repeat (6) @(aclk_sampled);

    // Release, the later one a cycle and 400 ps after the earlier
    @(posedge aclk);
    #(offset);
    if (order == CORE_FIRST) begin
      rst_n = 1'b1;
      #(ACLK_NS + 0.4);
    end else if (order == AXI_FIRST) begin
      aresetn = 1'b1;
      #(ACLK_NS + 0.4);
    end
    mark = aclk_edges;
    ready_changes.delete();
    rst_n       = 1'b1;
    aresetn     = 1'b1;
    axi_araddr  = A_ID;
    axi_arvalid = 1'b1;
    taken_edge  = -1;
    for (int n = 0; n < 20 && taken_edge < 0; n++) begin
      @(aclk_sampled);
      if (ar_taken) taken_edge = int'(aclk_edges - mark);
    end
    withdraw();
    ready_edges(mark, 1'b1, edges);
    check(edges[0] == edges[1] && edges[1] == edges[2],
          $sformatf("readies rise at different edges (AW %0d W %0d AR %0d)", edges[0], edges[1], edges[2]));
    check(edges[0] == READY_HIGH_EDGE, $sformatf("readies high from edge %0d, expected %0d", edges[0], READY_HIGH_EDGE));
    check(taken_edge == FIRST_TAKEN_EDGE, $sformatf("read offered from the release taken at edge %0d, expected %0d",
                                                    taken_edge, FIRST_TAKEN_EDGE));
    rise_edges.push_back(edges[0]);
    first_taken_edges.push_back(taken_edge);
    if (taken_edge >= 0) begin
      wait_response(0, 200, seen, response);
      check(seen && response.resp == RESP_OKAY && response.data == ID_VALUE,
            $sformatf("first read after the release: response %0d data 0x%08h, expected ID", response.resp, response.data));
    end
  endtask

  // =========================================================================
  // Seeds over a core reset followed by an AXI4-Lite reset
  // =========================================================================

  function automatic bit [22:0] written_seed(int lane, int k);
    return 23'h2A_5000 ^ 23'(lane * 23'h1_0101) ^ 23'(k << 12);
  endfunction

  // The first reset is low for 4 clk cycles. Cycle c begins with edge c,
  // the first rising clk edge at which it is seen high, and the second reset
  // falls in the middle of cycle c + k, or for k = -1 200 ps after the
  // release. Outcome 1 is every seed at its reset value, 0 every seed as
  // written.
  task automatic seed_trial(bit core_first, int k, output int outcome);
    logic [31:0] data;
    int          reset_count;
    int          written_count;
    bit          expect_reset;

    test_case = $sformatf("seeds, %s asserted in cycle c%s%0d", core_first ? "aresetn" : "rst_n", (k < 0) ? "" : "+", k);
    for (int lane = 0; lane < 16; lane++) reg_write(A_SEED + 16'(4 * lane), {9'd0, written_seed(lane, k)});

    // One reset, then the other
    @(negedge clk);
    if (core_first) rst_n = 1'b0;
    else aresetn = 1'b0;
    repeat (4) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    if (k < 0) begin
      #(0.2);
    end else begin
      repeat (k + 1) @(posedge clk);
      @(negedge clk);
    end
    if (core_first) aresetn = 1'b0;
    else rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    wait_ports_open();

    // Seeds read back
    reset_count   = 0;
    written_count = 0;
    for (int lane = 0; lane < 16; lane++) begin
      reg_read(A_SEED + 16'(4 * lane), data);
      if (data[22:0] === default_seed(lane)) reset_count++;
      else if (data[22:0] === written_seed(lane, k)) written_count++;
      else fail($sformatf("SEED[%0d] reads 0x%06h, neither its reset value 0x%06h nor the written 0x%06h", lane,
                          data[22:0], default_seed(lane), written_seed(lane, k)));
    end
    check(reset_count == 16 || written_count == 16,
          $sformatf("%0d seeds reset and %0d kept", reset_count, written_count));
    outcome      = (reset_count == 16) ? 1 : (written_count == 16) ? 0 : -1;
    expect_reset = k <= (core_first ? SEED_RESET_K_CORE : SEED_RESET_K_AXI);
    check(outcome == int'(expect_reset),
          $sformatf("seeds %s, expected %s", (outcome == 1) ? "reset" : (outcome == 0) ? "kept" : "mixed",
                    expect_reset ? "reset" : "kept"));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  realtime reset_offsets [4] = '{0.1, 0.5, 1.3, 1.7};
  int      seed_outcome [2][SEED_FIRST_K:SEED_LAST_K];

  initial begin
    rst_n        = 1'b0;
    aresetn      = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    phy_rx_data  = '0;
    phy_rx_sync  = '0;
    phy_rx_start = '0;
    phy_rx_valid = '0;
    axi_awaddr   = '0;
    axi_awvalid  = 1'b0;
    axi_wdata    = '0;
    axi_wstrb    = '0;
    axi_wvalid   = 1'b0;
    axi_bready   = 1'b1;
    axi_araddr   = '0;
    axi_arvalid  = 1'b0;
    axi_rready   = 1'b1;

    // Bring-up and some traffic
    repeat (12) slot();
    rst_n   = 1'b1;
    aresetn = 1'b1;
    wait_ports_open();
    watch_readies = 1;
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_write(A_PAY_LEN, 32'd17);
    reg_expect(A_PAY_LEN, 32'd17, "PAY_LEN");

    // Each reset alone in mid-traffic, one reader group late
    core_reset_at_issue(0);
    core_reset_at_issue(1);
    axi_reset_at_response(0, A_ID, 32'h3C, 0);
    axi_reset_at_response(1, A_PAY_LEN, 32'hA5, 0);
    axi_reset_at_response(1, A_PAYLOAD, 32'h5A, 1);
    axi_reset_at_response(0, A_PAYLOAD, 32'h3D, 1);

    // Latencies without skew
    for (int order = CORE_ALONE; order <= AXI_FIRST; order++) begin
      foreach (reset_offsets[i]) reset_trial(reset_order_e'(order), reset_offsets[i]);
    end
    for (int k = SEED_FIRST_K; k <= SEED_LAST_K; k++) seed_trial(1, k, seed_outcome[1][k]);
    for (int k = SEED_FIRST_K; k <= SEED_LAST_K; k++) seed_trial(0, k, seed_outcome[0][k]);

    // Figures
    $display("Readies, in rising aclk edges from the change at the pin (the first edge after it is edge 1):");
    $display("FIGURE readies_low_after_rst_n_falls      edge %s", list_of(fall_core_edges));
    $display("FIGURE readies_low_after_aresetn_falls    edge %s", list_of(fall_axi_edges));
    $display("FIGURE readies_low_after_both_fall        edge %s", list_of(fall_both_edges));
    $display("FIGURE readies_high_after_later_release   edge %s", list_of(rise_edges));
    $display("FIGURE first_read_taken_after_release     edge %s", list_of(first_taken_edges));
    $display("Seeds, one reset low for 4 clk cycles, cycle c beginning with the first rising clk edge that sees it");
    $display("high, and the other reset falling in the middle of cycle c+k (for k = -1, 200 ps after the release),");
    $display("low for 4 clk cycles:");
    for (int first = 1; first >= 0; first--) begin
      for (int k = SEED_FIRST_K; k <= SEED_LAST_K; k++)
        $display("FIGURE seeds_%s_in_cycle_c%s%0d  %s", first ? "rst_n_then_aresetn" : "aresetn_then_rst_n",
                 (k < 0) ? "" : "+", k,
                 (seed_outcome[first][k] == 1) ? "reset values" : (seed_outcome[first][k] == 0) ? "written values" : "mixed");
    end

    if (checks < 100) fail($sformatf("only %0d checks made", checks));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL reset_skew: %0d mismatches in %0d checks", errors, checks);
    $finish;
  end

endmodule
