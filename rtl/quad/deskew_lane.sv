// ===========================================================================
// deskew_lane.sv : deskew buffer of one receive lane
// ===========================================================================

module deskew_lane
  import treehopper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic [1:0]  rx_sync,
  input  logic [31:0] rx_data,

  input  logic        rx_en,
  input  logic        arm,
  input  logic        arm_start,
  input  logic        go,
  input  logic        read,

  output logic        seen,
  output logic        written,
  output logic [33:0] dsk_word,
  output logic        dsk_start,
  output logic        marker_taken,
  output logic        overflow,
  output logic        overflow_seen
);

  // Ten words rather than eight, because at full rate the SRAM settles at
  // 254 unread words and the lane must hold 264 at a skew of 260 cycles.
  localparam int QUEUE_WORDS = 10;

  // Stored word: start, sync header, data
  localparam int WORD_BITS = 35;

  // ---------------------------------------------------------------------------
  // SKP tracking
  // ---------------------------------------------------------------------------

  logic in_skp;
  logic skp_first;
  logic skp_end;
  logic store;

  assign skp_first = rx_valid && rx_start && (rx_sync == SYNC_OS) && (rx_data == WORD_SKP);
  assign skp_end   = rx_valid && !rx_start && in_skp && (rx_data[7:0] == SYMBOL_SKP_END);

  // Middle words of a SKP are dropped
  assign store = rx_valid && (rx_start || !in_skp || skp_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_skp <= 1'b0;
    end else if (rx_valid && rx_start) begin
      in_skp <= skp_first;
    end else if (skp_end) begin
      in_skp <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Marker and occupancy
  // ---------------------------------------------------------------------------

  logic       counting;
  logic       loaded;
  logic       take_marker;
  logic [7:0] marker_addr;
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] occupancy;

  assign take_marker  = arm && !counting && rx_en && skp_first;
  assign marker_taken = counting;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] incoming;
  logic [WORD_BITS-1:0] queue_head;
  logic [WORD_BITS-1:0] write_word;
  logic [3:0]           queue_count;
  logic                 queue_empty;
  logic                 queue_full;
  logic                 sram_blocked;
  logic                 queue_push;
  logic                 queue_pop;
  logic                 lost;
  logic                 sram_write;

  assign incoming    = {rx_start, rx_sync, rx_data};
  assign queue_empty = (queue_count == 4'd0);
  assign queue_full  = (queue_count == 4'(QUEUE_WORDS));

  // A full SRAM, or a first half whose second half is still unread, takes
  // no write. Either would meet the read port on one entry.
  assign sram_blocked = counting && ((occupancy == 9'd256) || ((occupancy == 9'd255) && !write_ptr[0]));

  assign queue_pop  = !queue_empty && !sram_blocked;
  assign queue_push = counting && store && (!queue_empty || sram_blocked);
  assign lost       = queue_push && queue_full && !queue_pop;
  assign sram_write = queue_pop || (store && queue_empty && !sram_blocked);
  assign write_word = queue_empty ? incoming : queue_head;

  // ---------------------------------------------------------------------------
  // Overflow queue
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] queue_words [QUEUE_WORDS];
  logic [3:0]           queue_head_ptr;
  logic [3:0]           queue_tail_ptr;
  logic                 queue_accept;

  assign queue_accept = queue_push && !lost;
  assign queue_head   = queue_words[queue_head_ptr];

  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_queue
    logic                 queue_gclk;
    logic [WORD_BITS-1:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (queue_accept && (queue_tail_ptr == 4'(i))),
      .test_en (scan_en),
      .gclk    (queue_gclk)
    );

    always_ff @(posedge queue_gclk) begin
      entry <= incoming;
    end

    assign queue_words[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !counting) begin
      queue_count    <= 4'd0;
      queue_head_ptr <= 4'd0;
      queue_tail_ptr <= 4'd0;
    end else begin
      queue_count <= queue_count + 4'(queue_accept) - 4'(queue_pop);

      if (queue_pop) begin
        queue_head_ptr <= (queue_head_ptr == 4'(QUEUE_WORDS - 1)) ? 4'd0 : queue_head_ptr + 4'd1;
      end

      if (queue_accept) begin
        queue_tail_ptr <= (queue_tail_ptr == 4'(QUEUE_WORDS - 1)) ? 4'd0 : queue_tail_ptr + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic       read_enable;
  logic [7:0] read_addr;
  logic       bypass;
  logic       sram_read;

  assign read_enable = read && counting && (loaded || go) && (occupancy != 9'd0);
  assign read_addr   = (go && !loaded) ? marker_addr : read_ptr;

  // The only word left is the first half of the entry now being filled.
  // Its copy is used instead of an SRAM read of that entry.
  assign bypass    = read_enable && (occupancy == 9'd1) && !read_addr[0];
  assign sram_read = read_enable && !bypass;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      loaded      <= 1'b0;
      marker_addr <= 8'd0;
      write_ptr   <= 8'd0;
      read_ptr    <= 8'd0;
      occupancy   <= 9'd0;
    end else begin
      if (sram_write) begin
        write_ptr <= write_ptr + 8'd1;
      end

      if (!arm) begin
        counting  <= 1'b0;
        loaded    <= 1'b0;
        occupancy <= 9'd0;
      end else if (take_marker) begin
        counting    <= 1'b1;
        marker_addr <= write_ptr;
        occupancy   <= 9'd1;
      end else if (counting) begin
        occupancy <= occupancy + 9'(sram_write) - 9'(read_enable);

        if (go) begin
          loaded <= 1'b1;
        end

        if (read_enable) begin
          read_ptr <= read_addr + 8'd1;
        end else if (go && !loaded) begin
          read_ptr <= marker_addr;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer SRAM
  // ---------------------------------------------------------------------------

  logic [63:0] sram_mask;
  logic [63:0] sram_rdata;

  assign sram_mask = write_ptr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // The SRAM keeps its contents over a reset, so both ports are held off
  // while rst_n is low.
  sram_2p_128x64 u_sram (
    .clk     (clk),
    .wr_en   (sram_write && rst_n),
    .wr_addr (write_ptr[7:1]),
    .wr_mask (sram_mask),
    .wr_data ({write_word[31:0], write_word[31:0]}),
    .rd_en   (sram_read && rst_n),
    .rd_addr (read_addr[7:1]),
    .rd_data (sram_rdata)
  );

  // First-half copy
  logic [31:0] copy_word;
  logic        copy_gclk;

  clock_gate u_copy_gate (
    .clk     (clk),
    .en      (sram_write && !write_ptr[0]),
    .test_en (scan_en),
    .gclk    (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    copy_word <= write_word[31:0];
  end

  // ---------------------------------------------------------------------------
  // Start and sync flops
  // ---------------------------------------------------------------------------

  logic [2:0] tags [256];

  for (genvar g = 0; g < 32; g++) begin : g_tags
    logic       tag_gclk;
    logic [2:0] group_tags [8];

    clock_gate u_gate (
      .clk     (clk),
      .en      (sram_write && (write_ptr[7:3] == 5'(g))),
      .test_en (scan_en),
      .gclk    (tag_gclk)
    );

    always_ff @(posedge tag_gclk) begin
      for (int k = 0; k < 8; k++) begin
        if (write_ptr[2:0] == 3'(k)) begin
          group_tags[k] <= write_word[34:32];
        end
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_word
      assign tags[8*g+k] = group_tags[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Deskewed word
  // ---------------------------------------------------------------------------

  logic        fetch_valid;
  logic        fetch_bypass;
  logic [7:0]  fetch_addr;
  logic [31:0] fetch_data;
  logic [2:0]  fetch_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      fetch_bypass <= bypass;
      fetch_addr   <= read_addr;
    end
  end

  assign fetch_tag = tags[fetch_addr];

  always_comb begin
    if (fetch_bypass) begin
      fetch_data = copy_word;
    end else if (fetch_addr[0]) begin
      fetch_data = sram_rdata[63:32];
    end else begin
      fetch_data = sram_rdata[31:0];
    end
  end

  // Port flops stay on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_start <= 1'b0;
    end else if (fetch_valid) begin
      dsk_start <= fetch_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      dsk_word <= {fetch_tag[1:0], fetch_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen          <= 1'b0;
      written       <= 1'b0;
      overflow      <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      seen     <= rx_en && skp_first;
      written  <= take_marker || (counting && store && !lost);
      overflow <= lost;

      if (lost) begin
        overflow_seen <= 1'b1;
      end else if (arm_start) begin
        overflow_seen <= 1'b0;
      end
    end
  end

endmodule
