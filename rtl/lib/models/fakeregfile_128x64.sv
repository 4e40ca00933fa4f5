// ===========================================================================
// fakeregfile_128x64.sv : simulation model of the deskew SRAM macro
// ===========================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // Write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port; a read of the entry being written returns corrupt data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (raddr_in == waddr_in)) begin
        rdata_out <= ~mem[raddr_in];
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // Read and write of one entry in one cycle. The check starts once both
  // ports have been idle together, as they are during reset, so that a
  // random start state before reset is not judged.
  logic checking = 1'b0;

  always_ff @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    if (checking) begin
      assert (!(ren_in && wen_in && (raddr_in == waddr_in)))
        else $error("fakeregfile_128x64: entry %0d read and written in one cycle", raddr_in);
    end
  end

endmodule
