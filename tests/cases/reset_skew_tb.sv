// ===========================================================================
// reset_skew_tb.sv : one domain's reset with a reader group late, and the
// register bridge's access timing (interface section 7)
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
  localparam bit [15:0] A_CTRL          = 16'h0004;
  localparam bit [15:0] A_STATUS        = 16'h0008;
  localparam bit [15:0] A_ALIGN_ERROR   = 16'h0014;
  localparam bit [15:0] A_TIME_LO       = 16'h0020;
  localparam bit [15:0] A_SEED          = 16'h0080;
  localparam bit [15:0] A_LANE_CTRL     = 16'h4000;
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

  // Access timing with no other access in progress, in clk cycles from the
  // rising aclk edge of the handshake (interface section 7), and the
  // transmit figures of interface section 4.1 in cycles from the write's
  // execution.
  localparam int WRITE_EXECUTE    = 4;
  localparam int WRITE_BVALID     = 6;
  localparam int READ_VALUE       = 5;
  localparam int READ_ALIGN_VALUE = 4;
  localparam int READ_RVALID      = 8;
  localparam int TX_CYCLE0        = 7;
  localparam int TX_BUSY_LAST     = 36;

  // =========================================================================
  // Clocks and run control
  // =========================================================================

  // aclk toggles on every rising edge of clk, in the same process. The
  // process numbers the rising clk edges before it makes them, so cycle n
  // begins with edge n, and an aclk edge is numbered by its clk edge.
  longint clk_count;

  initial begin
    clk       = 1'b0;
    aclk      = 1'b0;
    clk_count = 0;
    forever begin
      #(CLK_HIGH);
      clk_count++;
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
  longint        aclk_clk_count;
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
    aclk_rise_ns   = $realtime;
    aclk_clk_count = clk_count;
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

  // Edge number (clk_count) of the last handshake of a write (the later of
  // address and data) and of a read
  longint write_handshake;
  longint read_handshake;

  // Returns at the edge that takes the later of address and data, with the
  // valids still up. Address and data are offered together (order 0), the
  // address an aclk cycle ahead (1) or the data an aclk cycle ahead (2).
  task automatic offer_write(input bit [15:0] address, input bit [31:0] data, output bit taken,
                             input int order = 0);
    bit address_done = 0;
    bit data_done    = 0;
    slot();
    axi_awaddr  = address;
    axi_awvalid = (order != 2);
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = (order != 1);
    for (int n = 0; n < 200; n++) begin
      @(aclk_sampled);
      if (aw_taken) address_done = 1;
      if (w_taken) data_done = 1;
      if (address_done && data_done) break;
      slot();
      axi_awvalid = !address_done;
      axi_wvalid  = !data_done;
    end
    taken = address_done && data_done;
    write_handshake = taken ? clk_count : -1;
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
    read_handshake = taken ? clk_count : -1;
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

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data, input int order = 0);
    bit        taken;
    bit        seen;
    response_t response;
    offer_write(address, data, taken, order);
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
  // Access timing with no reset
  // =========================================================================

  // Each cycle's values are taken at its falling clk edge. The register
  // core's execution of a global write is the cycle with global_write high,
  // of a lane register access the cycle with host_issue high.
  bit        timing_watch;
  longint    global_write_cycles [$];
  longint    host_issue_cycles [$];
  longint    bvalid_rises [$];
  longint    rvalid_rises [$];
  longint    tx_valid_rises [$];
  bit [39:0] time_at [longint];
  bit        loader_at [longint];
  bit        interval_error_at [longint];
  bit        bvalid_before;
  bit        rvalid_before;
  bit        tx_valid_before;

  always @(negedge clk) begin
    if (timing_watch) begin
      if (dut.u_reg_core.global_write === 1'b1) global_write_cycles.push_back(clk_count);
      if (dut.u_reg_core.host_issue === 1'b1) host_issue_cycles.push_back(clk_count);
      if (axi_bvalid === 1'b1 && !bvalid_before) bvalid_rises.push_back(clk_count);
      if (axi_rvalid === 1'b1 && !rvalid_before) rvalid_rises.push_back(clk_count);
      if ((|phy_tx_valid) === 1'b1 && !tx_valid_before) tx_valid_rises.push_back(clk_count);
      time_at[clk_count]   = dut.time_stamp;
      interval_error_at[clk_count] = dut.u_align_search.align_error[2];
      loader_at[clk_count] = dut.loader_busy;
    end
    bvalid_before   = (axi_bvalid === 1'b1);
    rvalid_before   = (axi_rvalid === 1'b1);
    tx_valid_before = ((|phy_tx_valid) === 1'b1);
  end

  function automatic void clear_timing();
    global_write_cycles.delete();
    host_issue_cycles.delete();
    bvalid_rises.delete();
    rvalid_rises.delete();
    tx_valid_rises.delete();
  endfunction

  // The one entry of a list, or -1
  function automatic longint only(longint cycles [$], string what);
    check(cycles.size() == 1, $sformatf("%0d cycles of %s, expected 1", cycles.size(), what));
    return (cycles.size() == 1) ? cycles[0] : -1;
  endfunction

  // A read whose AR is taken at clk edge number `at`, an aclk edge at
  // least two aclk cycles ahead. At a slot the next aclk edge is
  // clk_count + 1, and reg_read offers at the slot after.
  task automatic read_at_edge(bit [15:0] address, longint at, output logic [31:0] data);
    do slot(); while (clk_count + 3 < at);
    check(clk_count + 3 == at, $sformatf("setup: read of 0x%04h asked for edge %0d at edge %0d", address, at, clk_count));
    reg_read(address, data);
    check(read_handshake == at, $sformatf("read of 0x%04h taken at edge %0d, expected %0d", address, read_handshake, at));
  endtask

  int     figure_write_execute [$];
  int     figure_write_bvalid [$];
  int     figure_tx_cycle0 [$];
  int     figure_read_value [$];
  int     figure_read_rvalid [$];
  int     figure_lane_execute [$];
  int     figure_lane_waiting [$];
  int     figure_align_value [$];
  string  figure_tx_busy [$];

  // One start and stop of transmit, with all lanes enabled and no start
  // delay, and a read of STATUS whose AR is taken `read_at` cycles after
  // the stopping write's handshake
  task automatic start_stop_round(int order, int read_at);
    longint      start_edge;
    longint      stop_edge;
    longint      executed;
    longint      bvalid;
    longint      read_edge;
    logic [31:0] status;
    bit          busy_expected;

    test_case = $sformatf("access timing, write order %0d, STATUS read %0d cycles after the stop", order, read_at);
    clear_timing();
    reg_write(A_CTRL, 32'h1, order);
    start_edge = write_handshake;
    repeat (30) slot();
    executed = only(global_write_cycles, "global_write for the start");
    bvalid   = only(bvalid_rises, "bvalid rising for the start");
    check(executed - start_edge == WRITE_EXECUTE,
          $sformatf("start write executed %0d cycles after its handshake, expected %0d", executed - start_edge, WRITE_EXECUTE));
    check(bvalid - start_edge == WRITE_BVALID,
          $sformatf("start write's bvalid rose %0d cycles after its handshake, expected %0d", bvalid - start_edge, WRITE_BVALID));
    check(tx_valid_rises.size() > 0 && tx_valid_rises[0] - start_edge == WRITE_EXECUTE + TX_CYCLE0,
          $sformatf("transmit cycle 0 %0d cycles after the start write's handshake, expected %0d",
                    (tx_valid_rises.size() > 0) ? tx_valid_rises[0] - start_edge : -1, WRITE_EXECUTE + TX_CYCLE0));
    figure_write_execute.push_back(int'(executed - start_edge));
    figure_write_bvalid.push_back(int'(bvalid - start_edge));
    if (tx_valid_rises.size() > 0) figure_tx_cycle0.push_back(int'(tx_valid_rises[0] - start_edge));

    // Stop, and STATUS read at the asked edge
    clear_timing();
    reg_write(A_CTRL, 32'h0, order);
    stop_edge = write_handshake;
    read_edge = stop_edge + read_at;
    read_at_edge(A_STATUS, read_edge, status);
    repeat (4) slot();
    executed = only(global_write_cycles, "global_write for the stop");
    bvalid   = only(bvalid_rises, "bvalid rising for the stop");
    check(executed - stop_edge == WRITE_EXECUTE,
          $sformatf("stop write executed %0d cycles after its handshake, expected %0d", executed - stop_edge, WRITE_EXECUTE));
    check(bvalid - stop_edge == WRITE_BVALID,
          $sformatf("stop write's bvalid rose %0d cycles after its handshake, expected %0d", bvalid - stop_edge, WRITE_BVALID));
    check(only(rvalid_rises, "rvalid rising") - read_edge == READ_RVALID,
          $sformatf("STATUS read's rvalid rose %0d cycles after AR, expected %0d",
                    (rvalid_rises.size() == 1) ? rvalid_rises[0] - read_edge : -1, READ_RVALID));
    if (rvalid_rises.size() == 1) figure_read_rvalid.push_back(int'(rvalid_rises[0] - read_edge));

    // TX_BUSY is 1 through cycle x + 36 and the read returns the value of
    // cycle AR + 5
    busy_expected = (read_edge + READ_VALUE) <= (stop_edge + WRITE_EXECUTE + TX_BUSY_LAST);
    check(status[0] === busy_expected, $sformatf("STATUS read with AR %0d cycles after the stop's handshake has TX_BUSY %b, expected %b",
                                                 read_at, status[0], busy_expected));
    figure_tx_busy.push_back($sformatf("%0d:%b", read_at, status[0]));
    repeat (30) slot();
  endtask

  // A SKP of four words on receive lane 0 whose first word is driven in
  // cycle `at`
  task automatic drive_skp(longint at);
    while (clk_count < at) @(negedge clk);
    for (int w = 0; w < 4; w++) begin
      phy_rx_valid[0]   = 1'b1;
      phy_rx_start[0]   = (w == 0);
      phy_rx_sync[1:0]  = (w == 0) ? 2'b01 : 2'b00;
      phy_rx_data[31:0] = (w < 3) ? 32'hAAAA_AAAA : 32'h0000_00E1;
      @(negedge clk);
    end
    phy_rx_valid[0]   = 1'b0;
    phy_rx_start[0]   = 1'b0;
    phy_rx_sync[1:0]  = 2'b00;
    phy_rx_data[31:0] = '0;
  endtask

  // The alignment search's share of a global read (ALIGN_ERROR here) is
  // the value of cycle AR + 4. Two SKPs 100 cycles apart on lane 0 while
  // the search waits set ALIGN_ERROR bit 2 in a cycle that follows the
  // second SKP by a fixed latency, measured in the first trial; the other
  // trials place that cycle at AR + 5 and at AR + 4. The setup checks hold
  // the latency to the measured one.
  task automatic alignment_field_timing();
    longint      error_cycle;
    longint      latency;
    longint      read_edge;
    longint      first_skp;
    logic [31:0] data;
    int          offsets [2] = '{READ_ALIGN_VALUE + 1, READ_ALIGN_VALUE};

    test_case = "access timing, alignment search's fields";
    latency = -1;
    for (int trial = 0; trial < 3; trial++) begin
      // The lane's SKP interval runs on over an arm, so the last trial's
      // SKPs must be more than 512 cycles back
      repeat (300) slot();
      reg_write(A_ALIGN_ERROR, 32'h7);
      reg_write(A_CTRL, 32'h2);
      repeat (10) slot();
      if (trial == 0) begin
        first_skp = clk_count + 20;
        drive_skp(first_skp);
        drive_skp(first_skp + 100);
        repeat (30) slot();
        error_cycle = -1;
        for (longint c = first_skp + 100; c < clk_count && error_cycle < 0; c++)
          if (interval_error_at.exists(c) && interval_error_at[c] === 1'b1) error_cycle = c;
        check(error_cycle >= 0, "setup: two SKPs 100 cycles apart set no ALIGN_ERROR bit 2");
        if (error_cycle < 0) return;
        latency = error_cycle - (first_skp + 100);
      end else begin
        read_edge = aclk_clk_count + 2 * 80;
        first_skp = read_edge + offsets[trial - 1] - latency - 100;
        fork
          begin
            drive_skp(first_skp);
            drive_skp(first_skp + 100);
          end
        join_none
        read_at_edge(A_ALIGN_ERROR, read_edge, data);
        repeat (4) slot();
        check(interval_error_at.exists(read_edge + offsets[trial - 1])
              && interval_error_at[read_edge + offsets[trial - 1]] === 1'b1
              && interval_error_at[read_edge + offsets[trial - 1] - 1] === 1'b0,
              $sformatf("setup: ALIGN_ERROR bit 2 not set in cycle AR + %0d", offsets[trial - 1]));
        check(data[2] === (offsets[trial - 1] <= READ_ALIGN_VALUE),
              $sformatf("ALIGN_ERROR read with bit 2 set from cycle AR + %0d returned bit 2 %b, expected %b",
                        offsets[trial - 1], data[2], offsets[trial - 1] <= READ_ALIGN_VALUE));
        if (data[2] === 1'b1) figure_align_value.push_back(offsets[trial - 1]);
      end
    end
    reg_write(A_ALIGN_ERROR, 32'h7);
  endtask

  task automatic access_timing();
    logic [31:0] data;
    longint      read_edge;
    longint      lane_edge;
    longint      issued;
    longint      first_idle;
    int          read_offsets [4] = '{32, 34, 36, 38};

    test_case = "access timing";
    wait_ports_open();
    for (int n = 0; n < 100 && dut.loader_busy !== 1'b0; n++) slot();
    check(dut.loader_busy === 1'b0, "setup: the seed loader still runs");
    timing_watch = 1;

    foreach (read_offsets[i]) start_stop_round(i % 3, read_offsets[i]);

    // TIME_LO returns the timestamp of cycle AR + 5
    test_case = "access timing, TIME_LO";
    for (int n = 0; n < 4; n++) begin
      clear_timing();
      read_edge = aclk_clk_count + 2 * (3 + n);
      read_at_edge(A_TIME_LO, read_edge, data);
      check(time_at.exists(read_edge + READ_VALUE) && data === time_at[read_edge + READ_VALUE][31:0],
            $sformatf("TIME_LO read with AR at edge %0d returned %0d; the timestamp was %0d in cycle AR + %0d",
                      read_edge, data, time_at[read_edge + READ_VALUE][31:0], READ_VALUE));
      for (int k = 3; k <= 7; k++)
        if (time_at.exists(read_edge + k) && data === time_at[read_edge + k][31:0]) figure_read_value.push_back(k);
      repeat (3 + n) slot();
    end

    // A lane register write executes at the same cycle while the seed
    // loader is idle, and waits for it while it runs
    test_case = "access timing, lane register";
    clear_timing();
    reg_write(A_LANE_CTRL, 32'h3);
    lane_edge = write_handshake;
    repeat (4) slot();
    issued = only(host_issue_cycles, "host_issue for LANE_CTRL");
    check(issued - lane_edge == WRITE_EXECUTE,
          $sformatf("LANE_CTRL write with the loader idle executed %0d cycles after its handshake, expected %0d",
                    issued - lane_edge, WRITE_EXECUTE));
    figure_lane_execute.push_back(int'(issued - lane_edge));
    reg_write(A_SEED, {9'd0, default_seed(0)});
    clear_timing();
    reg_write(A_LANE_CTRL, 32'h3, 1);
    lane_edge = write_handshake;
    repeat (4) slot();
    issued = only(host_issue_cycles, "host_issue for LANE_CTRL during a loader run");
    check(loader_at.exists(lane_edge + WRITE_EXECUTE) && loader_at[lane_edge + WRITE_EXECUTE] === 1'b1,
          "setup: the seed loader was idle when the LANE_CTRL write reached the register core");
    first_idle = lane_edge + WRITE_EXECUTE;
    while (loader_at.exists(first_idle) && loader_at[first_idle] !== 1'b0) first_idle++;
    check(issued == first_idle,
          $sformatf("LANE_CTRL write during a loader run executed in cycle %0d after its handshake, expected %0d, the first with the loader idle",
                    issued - lane_edge, first_idle - lane_edge));
    figure_lane_waiting.push_back(int'(issued - lane_edge));
    alignment_field_timing();
    timing_watch = 0;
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

    // Access timing with no reset
    access_timing();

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
    $display("Access timing with no other access in progress, in clk cycles from the rising aclk edge of the handshake:");
    $display("FIGURE global_write_executed              cycle %s", list_of(figure_write_execute));
    $display("FIGURE write_bvalid_rises                 cycle %s", list_of(figure_write_bvalid));
    $display("FIGURE transmit_cycle_0_after_start_write cycle %s", list_of(figure_tx_cycle0));
    $display("FIGURE lane_write_executed_loader_idle    cycle %s", list_of(figure_lane_execute));
    $display("FIGURE lane_write_executed_loader_running cycle %s (the first with the loader idle)", list_of(figure_lane_waiting));
    $display("FIGURE time_lo_returns_timestamp_of       cycle %s", list_of(figure_read_value));
    $display("FIGURE align_error_read_sees_a_set_from   cycle %s", list_of(figure_align_value));
    $display("FIGURE read_rvalid_rises                  cycle %s", list_of(figure_read_rvalid));
    $write("FIGURE tx_busy_read_after_stop_write       ");
    foreach (figure_tx_busy[i]) $write(" AR+%s", figure_tx_busy[i]);
    $display("");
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
