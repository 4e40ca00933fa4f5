// ===========================================================================
// rx_lane.sv : receive checker of one lane
// ===========================================================================

module rx_lane
  import treehopper_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             rx_valid,
  input  logic                             rx_start,
  input  logic [1:0]                       rx_sync,
  input  logic [31:0]                      rx_data,
  input  logic                             overflow,

  input  logic                             rx_en,
  input  logic [22:0]                      seed,
  input  logic [22:0]                      alt_seed,
  input  logic [15:0]                      rx_skp_max,
  input  logic [EVENT_COUNTERS-1:0][3:0]   event_sel,
  input  logic                             signature_clear,
  input  logic [EVENT_COUNTERS-1:0]        count_clear,

  output logic [4:0]                       lane_num,
  output logic                             lane_num_valid,
  output logic                             lane_num_seen,
  output logic                             in_stream,
  output logic [31:0]                      signature,
  output logic [EVENT_COUNTERS-1:0][31:0]  counts,
  output logic [6:0]                       records,
  output logic [15:0]                      record_info,
  output logic [1:0]                       record_sync,
  output logic [3:0]                       record_length
);

  typedef enum logic [2:0] {
    BLOCK_DATA,
    BLOCK_EIEOS,
    BLOCK_SDS,
    BLOCK_TS,
    BLOCK_SKP,
    BLOCK_OTHER
  } block_kind_t;

  localparam logic [3:0] SKP_WORDS_MAX = 4'd6;

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic        word_start;
  logic [1:0]  word_sync;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= rx_valid;
      word_start <= rx_start;
    end
  end

  always_ff @(posedge clk) begin
    word_sync <= rx_sync;
    word_data <= rx_data;
  end

  // ---------------------------------------------------------------------------
  // Block tracking
  // ---------------------------------------------------------------------------

  block_kind_t block_kind;
  logic        block_open;
  logic [1:0]  word_index;
  logic [3:0]  skp_length;
  logic        skp_flagged;
  logic        skp_checked;
  logic        last_data;
  logic        last_eds;
  logic [16:0] data_blocks;
  logic [22:0] scrambler;
  logic [22:0] alt_scrambler;
  logic [31:0] descrambled;
  logic [31:0] alt_descrambled;

  logic        word_new;
  logic        word_more;
  logic        data_start;
  logic        os_start;
  logic        sync_bad;
  logic        is_eieos;
  logic        is_sds;
  logic        is_skp;
  logic        is_ts1;
  logic        is_ts2;
  logic        is_ts;
  logic        skp_more;
  logic        skp_final;
  logic        skp_bad;
  logic        skp_cut;
  logic [3:0]  skp_length_next;
  logic        block_more;
  logic        block_last;
  logic        data_word;
  logic        scrambler_hold;
  logic [22:0] received_state;

  assign word_new   = word_valid && word_start;
  assign word_more  = word_valid && !word_start && block_open;
  assign data_start = word_new && (word_sync == SYNC_DATA);
  assign os_start   = word_new && (word_sync == SYNC_OS);
  assign sync_bad   = word_new && (word_sync[1] == word_sync[0]);

  // Ordered-set kind from word 0
  assign is_eieos = (word_data == WORD_EIEOS_0);
  assign is_sds   = (word_data == WORD_SDS_0);
  assign is_skp   = (word_data == WORD_SKP);
  assign is_ts1   = (word_data[7:0] == SYMBOL_TS1);
  assign is_ts2   = (word_data[7:0] == SYMBOL_TS2);
  assign is_ts    = is_ts1 || is_ts2;

  // SKP words after the first
  assign skp_more        = word_more && (block_kind == BLOCK_SKP);
  assign skp_final       = skp_more && (word_data[7:0] == SYMBOL_SKP_END);
  assign skp_bad         = skp_more && !skp_final && (word_data != WORD_SKP);
  assign skp_cut         = word_new && block_open && (block_kind == BLOCK_SKP);
  assign skp_length_next = (skp_length == 4'hF) ? skp_length : skp_length + 4'd1;

  // Words 1 to 3 of four-word blocks
  assign block_more = word_more && (block_kind != BLOCK_SKP);
  assign block_last = block_more && (word_index == 2'd2);
  assign data_word  = data_start || (block_more && (block_kind == BLOCK_DATA));

  assign scrambler_hold = (os_start && is_skp) || skp_more;
  assign received_state = {word_data[14:8], word_data[23:16], word_data[31:24]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_kind  <= BLOCK_OTHER;
      block_open  <= 1'b0;
      word_index  <= 2'd0;
      skp_length  <= 4'd0;
      skp_flagged <= 1'b0;
      skp_checked <= 1'b0;
      in_stream   <= 1'b0;
      last_data   <= 1'b0;
      last_eds    <= 1'b0;
      data_blocks <= 17'd0;
    end else begin
      if (word_new) begin
        block_open  <= 1'b1;
        word_index  <= 2'd0;
        skp_length  <= 4'd1;
        skp_flagged <= 1'b0;
        last_data   <= data_start;
        last_eds    <= 1'b0;

        if (data_start) begin
          block_kind <= BLOCK_DATA;
        end else if (!os_start) begin
          block_kind <= BLOCK_OTHER;
        end else if (is_eieos) begin
          block_kind <= BLOCK_EIEOS;
        end else if (is_sds) begin
          block_kind <= BLOCK_SDS;
        end else if (is_skp) begin
          block_kind <= BLOCK_SKP;
        end else if (is_ts) begin
          block_kind <= BLOCK_TS;
        end else begin
          block_kind <= BLOCK_OTHER;
        end

        if (os_start && is_skp) begin
          skp_checked <= last_data && last_eds;
        end
      end else if (skp_more) begin
        skp_length <= skp_length_next;

        if (skp_final) begin
          block_open <= 1'b0;
        end

        if (skp_bad) begin
          skp_flagged <= 1'b1;
        end
      end else if (block_more) begin
        word_index <= word_index + 2'd1;

        if (block_last) begin
          block_open <= 1'b0;
        end
      end

      // Data stream
      if (os_start && is_sds) begin
        in_stream <= 1'b1;
      end else if (os_start && (is_eieos || is_ts)) begin
        in_stream <= 1'b0;
      end

      // EDS in the last word
      if (block_last && (block_kind == BLOCK_DATA)) begin
        last_eds <= (descrambled == WORD_EDS);
      end

      // Data blocks since SKP or SDS
      if (os_start && (is_skp || is_sds)) begin
        data_blocks <= 17'd0;
      end else if (data_start && (data_blocks != '1)) begin
        data_blocks <= data_blocks + 17'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descramblers
  // ---------------------------------------------------------------------------

  logic        scrambler_load;
  logic        scrambler_step;

  assign descrambled     = word_data ^ lfsr_keystream(scrambler);
  assign alt_descrambled = word_data ^ lfsr_keystream(alt_scrambler);

  // Seeds load after the last EIEOS word
  assign scrambler_load = block_last && (block_kind == BLOCK_EIEOS);
  assign scrambler_step = (word_new || word_more) && !scrambler_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrambler     <= 23'd0;
      alt_scrambler <= 23'd0;
    end else if (scrambler_load) begin
      scrambler     <= seed;
      alt_scrambler <= alt_seed;
    end else if (scrambler_step) begin
      scrambler     <= lfsr_advance(scrambler);
      alt_scrambler <= lfsr_advance(alt_scrambler);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane numbers
  // ---------------------------------------------------------------------------

  logic [7:0] ts_id;
  logic [4:0] ts_lane;
  logic [4:0] ts_alt_lane;
  logic       ts_ok;
  logic       ts_alt_ok;
  logic       ts_more;
  logic       ts_match;
  logic       ts_alt_match;
  logic       ts_found;
  logic       ts_alt_found;

  assign ts_more = block_more && (block_kind == BLOCK_TS);

  // Symbols 6 and 7 in word 1, symbols 8 to 15 in words 2 and 3
  always_comb begin
    if (word_index == 2'd0) begin
      ts_match     = (descrambled[31:16] == {2{ts_id}});
      ts_alt_match = (alt_descrambled[31:16] == {2{ts_id}});
    end else begin
      ts_match     = (descrambled == {4{ts_id}});
      ts_alt_match = (alt_descrambled == {4{ts_id}});
    end
  end

  assign ts_found     = ts_more && (word_index == 2'd2) && ts_ok && ts_match;
  assign ts_alt_found = ts_more && (word_index == 2'd2) && ts_alt_ok && ts_alt_match;

  always_ff @(posedge clk) begin
    if (os_start && is_ts) begin
      ts_id       <= is_ts1 ? SYMBOL_TS1_ID : SYMBOL_TS2_ID;
      ts_lane     <= descrambled[20:16];
      ts_alt_lane <= alt_descrambled[20:16];
      ts_ok       <= 1'b1;
      ts_alt_ok   <= 1'b1;
    end else if (ts_more) begin
      ts_ok     <= ts_ok && ts_match;
      ts_alt_ok <= ts_alt_ok && ts_alt_match;
    end
  end

  // The main scrambler is tried first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_num       <= 5'd0;
      lane_num_valid <= 1'b0;
      lane_num_seen  <= 1'b0;
    end else begin
      lane_num_valid <= rx_en && (ts_found || ts_alt_found);

      if (rx_en && (ts_found || ts_alt_found)) begin
        lane_num      <= ts_found ? ts_lane : ts_alt_lane;
        lane_num_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  logic [15:0] events;
  logic [15:0] events_q;
  logic        length_error;

  // One length error a SKP, at its first bad word or at its end
  always_comb begin
    length_error = 1'b0;
    if (skp_more && !skp_flagged) begin
      length_error = skp_bad || (skp_final && (skp_length_next > SKP_WORDS_MAX));
    end else if (skp_cut && !skp_flagged) begin
      length_error = (skp_length > SKP_WORDS_MAX);
    end
  end

  always_comb begin
    events                  = 16'd0;
    events[EV_DATA_BLOCK]   = data_start;
    events[EV_ORDERED_SET]  = os_start;
    events[EV_SKP]          = skp_final;
    events[EV_EIEOS]        = os_start && is_eieos;
    events[EV_TRAINING_SET] = os_start && is_ts;
    events[EV_SYNC_ERROR]   = sync_bad;
    events[EV_UNKNOWN_OS]   = os_start && !(is_eieos || is_sds || is_skp || is_ts);
    events[EV_SKP_LENGTH]   = length_error;
    events[EV_SKP_INTERVAL] = data_start && (data_blocks == {1'b0, rx_skp_max});
    events[EV_SKP_LFSR]     = skp_final && skp_checked && (received_state != lfsr_galois(scrambler));
    events[EV_FRAMING]      = os_start && in_stream && last_data && !last_eds;
    events[EV_OVERFLOW]     = overflow;
    events[EV_BLOCK_GAP]    = !word_valid && block_open;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 16'd0;
    end else begin
      events_q <= rx_en ? events : 16'd0;
    end
  end

  // Record details; codes 7, 9, 10 and 11 never meet in one cycle
  always_ff @(posedge clk) begin
    if (skp_final) begin
      record_info <= received_state[15:0];
    end else if (data_start) begin
      record_info <= data_blocks[15:0] + 16'd1;
    end else begin
      record_info <= word_data[15:0];
    end
    record_sync   <= word_sync;
    record_length <= skp_more ? skp_length_next : skp_length;
  end

  assign records = events_q[EV_OVERFLOW:EV_SYNC_ERROR];

  // ---------------------------------------------------------------------------
  // Signature
  // ---------------------------------------------------------------------------

  logic        crc_valid;
  logic [31:0] crc_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= rx_en && data_word;
    end
  end

  always_ff @(posedge clk) begin
    crc_word <= descrambled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || signature_clear) begin
      signature <= 32'hFFFF_FFFF;
    end else if (crc_valid) begin
      signature <= crc32_word(signature, crc_word);
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  for (genvar n = 0; n < EVENT_COUNTERS; n++) begin : g_counter
    logic        count_gclk;
    logic        increment;
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment <= 1'b0;
      end else begin
        increment <= events_q[event_sel[n]];
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (increment || count_clear[n] || !rst_n),
      .test_en (scan_en),
      .gclk    (count_gclk)
    );

    // A clear wins over an increment in the same cycle
    always_ff @(posedge count_gclk) begin
      if (!rst_n || count_clear[n]) begin
        count <= 32'd0;
      end else if (count != '1) begin
        count <= count + 32'd1;
      end
    end

    assign counts[n] = count;
  end

endmodule
