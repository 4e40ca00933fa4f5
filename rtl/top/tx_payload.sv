// ===========================================================================
// tx_payload.sv : payload SRAMs, row pointer and transmit reversal
// ===========================================================================

module tx_payload (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              tx_run,
  input  logic [7:0]        pay_len,
  input  logic              reversed,
  output logic              tx_busy,

  input  logic              host_req,
  input  logic              host_write,
  input  logic [7:0]        host_row,
  input  logic [3:0]        host_lane,
  input  logic [31:0]       host_wdata,
  output logic              host_ack,
  output logic [31:0]       host_rdata,

  output logic [3:0][127:0] pay_data,
  output logic              pay_valid,
  output logic              pay_run
);

  // Cycles that the payload stays valid after transmit stops
  localparam int STOP_TAIL = 32;

  // Stages behind the row pointer until the partition's port
  localparam int PORT_STAGES = 4;

  logic [5:0]               tail_count;
  logic                     fetch_valid;
  logic [7:0]               row;
  logic                     read_valid;
  logic                     read_run;
  logic [PORT_STAGES-1:0]   drain;

  logic [3:0]               sram_enable;
  logic [3:0]               sram_write;
  logic [7:0]               sram_addr;
  logic [3:0][127:0]        sram_rdata;
  logic [3:0]               stage_clock;

  logic                     host_read_cycle;
  logic                     host_merge_cycle;
  logic                     host_write_cycle;
  logic                     host_answer_cycle;
  logic                     host_is_write;
  logic [1:0]               host_sram;
  logic [1:0]               host_word;
  logic [7:0]               host_addr;
  logic [31:0]              host_data;
  logic [127:0]             host_row_data;
  logic [127:0]             merged_row;

  // ---------------------------------------------------------------------------
  // Row pointer
  // ---------------------------------------------------------------------------

  // Rows are fetched while transmit runs and for the stop tail after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= '0;
    end else if (tx_run) begin
      tail_count <= 6'(STOP_TAIL);
    end else if (tail_count != 6'd0) begin
      tail_count <= tail_count - 6'd1;
    end
  end

  assign fetch_valid = tx_run | (tail_count != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (!fetch_valid || row == pay_len) begin
      row <= '0;
    end else begin
      row <= row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_run   <= 1'b0;
      drain      <= '0;
    end else begin
      read_valid <= fetch_valid;
      read_run   <= tx_run;
      drain      <= {drain[PORT_STAGES-2:0], fetch_valid};
    end
  end

  // Busy until the last row has reached the partitions
  assign tx_busy = fetch_valid | (|drain);

  // ---------------------------------------------------------------------------
  // Payload SRAMs
  // ---------------------------------------------------------------------------

  // SRAM k holds logical lanes 4k to 4k+3. The host reaches them only while
  // transmit is stopped.
  assign sram_addr = fetch_valid ? row : host_addr;

  for (genvar k = 0; k < 4; k++) begin : g_sram
    assign sram_enable[k] = fetch_valid
                          | ((host_read_cycle | host_write_cycle) & (host_sram == 2'(k)));
    assign sram_write[k]  = host_write_cycle & (host_sram == 2'(k));

    sram_1p_256x128 u_sram (
      .clk     (clk),
      .en      (sram_enable[k]),
      .wr_en   (sram_write[k]),
      .addr    (sram_addr),
      .wr_data (merged_row),
      .rd_data (sram_rdata[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Reversal and output stage
  // ---------------------------------------------------------------------------

  // Physical lane 4k+j carries logical lane 4k+j, or 15-4k-j under reversal,
  // which is word 3-j of SRAM 3-k.
  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic [127:0] permuted;
    logic [127:0] stage;

    for (genvar j = 0; j < 4; j++) begin : g_word
      assign permuted[32*j +: 32] = reversed ? sram_rdata[3-k][32*(3-j) +: 32]
                                             : sram_rdata[k][32*j +: 32];
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (read_valid),
      .test_en (scan_en),
      .gclk    (stage_clock[k])
    );

    always_ff @(posedge stage_clock[k]) begin
      stage <= permuted;
    end

    assign pay_data[k] = stage;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      pay_run   <= 1'b0;
    end else begin
      pay_valid <= read_valid;
      pay_run   <= read_run;
    end
  end

  // ---------------------------------------------------------------------------
  // Host window
  // ---------------------------------------------------------------------------

  // A write reads the row, merges the word and writes the row back. A read
  // takes its word from the merged row a cycle later, so the SRAM's output
  // passes only the bank select before a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_cycle   <= 1'b0;
      host_merge_cycle  <= 1'b0;
      host_write_cycle  <= 1'b0;
      host_answer_cycle <= 1'b0;
      host_ack          <= 1'b0;
    end else begin
      host_read_cycle   <= host_req;
      host_merge_cycle  <= host_read_cycle;
      host_write_cycle  <= host_merge_cycle & host_is_write;
      host_answer_cycle <= host_merge_cycle;
      host_ack          <= host_answer_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (host_req) begin
      host_is_write <= host_write;
      host_sram     <= host_lane[3:2];
      host_word     <= host_lane[1:0];
      host_addr     <= host_row;
      host_data     <= host_wdata;
    end
  end

  assign host_row_data = sram_rdata[host_sram];

  always_ff @(posedge clk) begin
    if (host_merge_cycle) begin
      for (int j = 0; j < 4; j++) begin
        merged_row[32*j +: 32] <= (host_is_write && host_word == 2'(j)) ? host_data : host_row_data[32*j +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_answer_cycle) begin
      host_rdata <= merged_row[32*host_word +: 32];
    end
  end

endmodule
