// ===========================================================================
// axi_slave.sv : AXI4-Lite slave and aclk side of the bridge
// ===========================================================================

module axi_slave (
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        bridge_req_valid,
  output logic        bridge_req_tag,
  output logic        bridge_req_write,
  output logic [13:0] bridge_req_addr,
  output logic [31:0] bridge_req_wdata,
  input  logic        bridge_rsp_valid,
  input  logic        bridge_rsp_tag,
  input  logic        bridge_rsp_error,
  input  logic [31:0] bridge_rsp_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        axi_open;
  logic        ports_open;
  logic        core_rst_request_n;
  logic        aw_held;
  logic [13:0] aw_addr;
  logic        aw_aligned;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_full_word;
  logic        ar_held;
  logic [13:0] ar_addr;
  logic        ar_aligned;
  logic        write_busy;
  logic        read_busy;

  logic        write_pending;
  logic        write_legal;
  logic        issue_slot;
  logic        issue_write;
  logic        reject_write;
  logic        issue_read;
  logic        reject_read;
  logic        response_match;
  logic        request_done;
  logic        request_error;
  logic        finish_write;
  logic        finish_read;

  // ---------------------------------------------------------------------------
  // Address and data capture
  // ---------------------------------------------------------------------------

  // Both resets close the ports, so nothing is accepted while either domain
  // is in reset. The readies come from registers of aclk: axi_open follows
  // the AXI4-Lite reset, and core_rst_n is the core reset registered on
  // aclk at the top, so they fall and rise only with aclk.
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      axi_open <= 1'b0;
    end else begin
      axi_open <= 1'b1;
    end
  end

  assign ports_open  = axi_open & core_rst_n;
  assign axi_awready = ports_open & ~aw_held & ~write_busy;
  assign axi_wready  = ports_open & ~w_held  & ~write_busy;
  assign axi_arready = ports_open & ~ar_held & ~read_busy;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_held <= 1'b1;
      end else if (issue_write || reject_write) begin
        aw_held <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        w_held <= 1'b1;
      end else if (issue_write || reject_write) begin
        w_held <= 1'b0;
      end

      if (axi_arvalid && axi_arready) begin
        ar_held <= 1'b1;
      end else if (issue_read || reject_read) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr    <= axi_awaddr[15:2];
      aw_aligned <= (axi_awaddr[1:0] == 2'b00);
    end
    if (axi_wvalid && axi_wready) begin
      w_data      <= axi_wdata;
      w_full_word <= (axi_wstrb == 4'hF);
    end
    if (axi_arvalid && axi_arready) begin
      ar_addr    <= axi_araddr[15:2];
      ar_aligned <= (axi_araddr[1:0] == 2'b00);
    end
  end

  // ---------------------------------------------------------------------------
  // Request issue
  // ---------------------------------------------------------------------------

  // Issue and completion of requests read the core reset through a net of
  // their own. It is core_rst_n in the design; the bench's test reset_skew
  // delays it against the other readers.
  assign core_rst_request_n = core_rst_n;

  // Write first when both are waiting
  assign write_pending = aw_held & w_held;
  assign write_legal   = w_full_word & aw_aligned;
  assign issue_slot    = ~bridge_req_valid & core_rst_request_n;
  assign issue_write   = issue_slot & write_pending & write_legal;
  assign issue_read    = issue_slot & ~write_pending & ar_held & ar_aligned;

  // Partial writes, unaligned addresses and transfers caught by a core
  // reset are answered here with SLVERR
  assign reject_write  = write_pending & (~core_rst_n | (issue_slot & ~write_legal));
  assign reject_read   = ar_held & (~core_rst_n | (issue_slot & ~write_pending & ~ar_aligned));

  // Only a response with the tag in flight counts
  assign response_match = bridge_rsp_valid & (bridge_rsp_tag == bridge_req_tag);
  assign request_done   = bridge_req_valid & (~core_rst_request_n | response_match);
  assign request_error  = ~core_rst_n | bridge_rsp_error;
  assign finish_write   = request_done & bridge_req_write;
  assign finish_read    = request_done & ~bridge_req_write;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      bridge_req_valid <= 1'b0;
      bridge_req_tag   <= 1'b0;
      bridge_req_write <= 1'b0;
    end else if (issue_write || issue_read) begin
      bridge_req_valid <= 1'b1;
      bridge_req_tag   <= ~bridge_req_tag;
      bridge_req_write <= issue_write;
    end else if (request_done) begin
      bridge_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (issue_write) begin
      bridge_req_addr  <= aw_addr;
      bridge_req_wdata <= w_data;
    end else if (issue_read) begin
      bridge_req_addr  <= ar_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      write_busy <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
    end else begin
      if (issue_write || reject_write) begin
        write_busy <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        write_busy <= 1'b0;
      end

      if (finish_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= request_error ? RESP_SLVERR : RESP_OKAY;
      end else if (reject_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= RESP_SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      read_busy  <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
      axi_rdata  <= '0;
    end else begin
      if (issue_read || reject_read) begin
        read_busy <= 1'b1;
      end else if (axi_rvalid && axi_rready) begin
        read_busy <= 1'b0;
      end

      if (finish_read) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= request_error ? RESP_SLVERR : RESP_OKAY;
        axi_rdata  <= request_error ? '0 : bridge_rsp_rdata;
      end else if (reject_read) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= RESP_SLVERR;
        axi_rdata  <= '0;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
