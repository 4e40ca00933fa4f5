// ===========================================================================
// scan_shift_tb.sv : shift random patterns through every scan chain
// ===========================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int SHIFTS = 2 * LONGEST + 16;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              stimulus [CHAINS][SHIFTS];
  int                errors   [CHAINS];
  int                first    [CHAINS];

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Level under test
  // Functional inputs are held at 0 and resets released; in shift mode
  // every scan flop takes SI, so their values do not matter.
`ifdef TREEHOPPER
  treehopper dut (
    .clk           (clk),
    .aclk          (clk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .phy_rx_data   ('0),
    .phy_rx_sync   ('0),
    .phy_rx_start  ('0),
    .phy_rx_valid  ('0),
    .axi_awaddr    ('0),
    .axi_awvalid   (1'b0),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_wvalid    (1'b0),
    .axi_bready    (1'b0),
    .axi_araddr    ('0),
    .axi_arvalid   (1'b0),
    .axi_rready    (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  lane_quad dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .phy_rx_data   ('0),
    .phy_rx_sync   ('0),
    .phy_rx_start  ('0),
    .phy_rx_valid  ('0),
    .pay_data      ('0),
    .pay_valid     (1'b0),
    .pay_run       (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .aln_arm       (1'b0),
    .aln_go        (1'b0),
    .aln_read      (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Shift and compare
  // A bit driven before rising edge n+1 leaves chain c after LENGTH[c]
  // edges, inverted when the chain holds an odd number of inversions.
  initial begin
    int compared;
    int wrong;
    int shortest;

    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      first[c]  = -1;
      for (int n = 0; n < SHIFTS; n++) begin
        stimulus[c][n] = 1'($urandom_range(1));
      end
    end

    for (int n = 0; n < SHIFTS; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= LENGTH[c] && scan_out[BIT[c]] !== (stimulus[c][n - LENGTH[c]] ^ INVERT[c])) begin
          errors[c]++;
          if (first[c] < 0) begin
            first[c] = n;
          end
        end
        scan_in[BIT[c]] = stimulus[c][n];
      end
    end

    compared = 0;
    wrong    = 0;
    shortest = LONGEST;
    for (int c = 0; c < CHAINS; c++) begin
      compared += SHIFTS - LENGTH[c];
      wrong    += errors[c];
      shortest  = LENGTH[c] < shortest ? LENGTH[c] : shortest;
      if (errors[c] > 0) begin
        $display("chain scan_in[%0d] to scan_out[%0d], %0d flops: %0d of %0d bits wrong, first at shift %0d",
                 BIT[c], BIT[c], LENGTH[c], errors[c], SHIFTS - LENGTH[c], first[c]);
      end
    end
    $display("%s scan shift: %0d chains of %0d to %0d flops, %0d of %0d bits wrong",
             wrong == 0 ? "PASS" : "FAIL", CHAINS, shortest, LONGEST, wrong, compared);
    $finish;
  end

endmodule
