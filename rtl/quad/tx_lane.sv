// ===========================================================================
// tx_lane.sv : transmit generator of one lane
// ===========================================================================

module tx_lane
  import treehopper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        run_start,
  input  logic [31:0] pay_word,

  input  logic        tx_en,
  input  logic [7:0]  start_delay,
  input  logic [22:0] seed,
  input  logic [15:0] skp_blocks,
  input  logic [2:0]  skp_len,

  output logic [31:0] tx_data,
  output logic [1:0]  tx_sync,
  output logic        tx_start,
  output logic        tx_valid
);

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_DELAY,
    TX_EIEOS,
    TX_SDS,
    TX_DATA,
    TX_SKP,
    TX_STOP
  } tx_state_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  tx_state_t   state;
  logic [2:0]  index;
  logic [7:0]  delay_count;
  logic [15:0] block_count;
  logic        eds_block;
  logic        last_block;
  logic        stop_pending;
  logic [22:0] lfsr;
  logic        parity;

  // ---------------------------------------------------------------------------
  // Word of the next cycle
  // ---------------------------------------------------------------------------

  tx_state_t   emit_state;
  tx_state_t   state_next;
  logic [2:0]  emit_index;
  logic [2:0]  index_next;
  logic        begin_eieos;
  logic        stop;
  logic [2:0]  skp_words;
  logic        skp_last;
  logic        block_due;
  logic [31:0] keystream;
  logic [31:0] word;
  logic [1:0]  sync;
  logic        start;
  logic        valid;
  logic [22:0] lfsr_next;
  logic        parity_next;
  logic        count_clear;

  // The first EIEOS word leaves the idle or delay state in the same cycle
  assign begin_eieos = ((state == TX_IDLE) && run_start && tx_en && (start_delay == 8'd0))
                    || ((state == TX_DELAY) && run && (delay_count == 8'd0));
  assign emit_state  = begin_eieos ? TX_EIEOS : state;
  assign emit_index  = begin_eieos ? 3'd0 : index;

  assign stop = stop_pending || !run;

  // SKP_LEN outside 2 to 6 is held to the nearest legal length
  always_comb begin
    if (skp_len < 3'd2) begin
      skp_words = 3'd2;
    end else if (skp_len > 3'd6) begin
      skp_words = 3'd6;
    end else begin
      skp_words = skp_len;
    end
  end

  assign skp_last  = (emit_index >= skp_words - 3'd1);
  assign block_due = ({1'b0, block_count} + 17'd1 >= {1'b0, skp_blocks});
  assign keystream = lfsr_keystream(lfsr);

  always_comb begin
    state_next  = emit_state;
    index_next  = emit_index;
    word        = 32'd0;
    sync        = 2'b00;
    start       = 1'b0;
    valid       = 1'b0;
    lfsr_next   = lfsr;
    parity_next = parity;
    count_clear = 1'b0;

    case (emit_state)
      TX_IDLE: begin
        if (run_start && tx_en) begin
          state_next = TX_DELAY;
        end
      end

      TX_DELAY: begin
        if (!run) begin
          state_next = TX_IDLE;
        end
      end

      TX_EIEOS, TX_STOP: begin
        valid = 1'b1;
        start = (emit_index == 3'd0);
        sync  = (emit_index == 3'd0) ? SYNC_OS : 2'b00;
        word  = emit_index[0] ? WORD_EIEOS_1 : WORD_EIEOS_0;

        if (emit_index == 3'd3) begin
          lfsr_next  = seed;
          index_next = 3'd0;
          state_next = (emit_state == TX_EIEOS) ? TX_SDS : TX_IDLE;
        end else begin
          lfsr_next  = lfsr_advance(lfsr);
          index_next = emit_index + 3'd1;
        end
      end

      TX_SDS: begin
        valid       = 1'b1;
        start       = (emit_index == 3'd0);
        sync        = (emit_index == 3'd0) ? SYNC_OS : 2'b00;
        word        = (emit_index == 3'd0) ? WORD_SDS_0 : WORD_SDS_N;
        lfsr_next   = lfsr_advance(lfsr);
        parity_next = 1'b0;
        count_clear = 1'b1;

        if (emit_index == 3'd3) begin
          index_next = 3'd0;
          state_next = TX_DATA;
        end else begin
          index_next = emit_index + 3'd1;
        end
      end

      TX_DATA: begin
        valid       = 1'b1;
        start       = (emit_index == 3'd0);
        sync        = (emit_index == 3'd0) ? SYNC_DATA : 2'b00;
        word        = ((emit_index == 3'd3) && eds_block) ? (WORD_EDS ^ keystream) : (pay_word ^ keystream);
        lfsr_next   = lfsr_advance(lfsr);
        parity_next = parity ^ (^word);

        if (emit_index == 3'd3) begin
          index_next = 3'd0;
          if (eds_block) begin
            state_next = last_block ? TX_STOP : TX_SKP;
          end
        end else begin
          index_next = emit_index + 3'd1;
        end
      end

      TX_SKP: begin
        valid = 1'b1;
        start = (emit_index == 3'd0);
        sync  = (emit_index == 3'd0) ? SYNC_OS : 2'b00;

        // The scrambler holds over the SKP
        if (skp_last) begin
          word        = skp_end_word(lfsr_galois(lfsr), parity);
          parity_next = 1'b0;
          count_clear = 1'b1;
          index_next  = 3'd0;
          state_next  = TX_DATA;
        end else begin
          word       = WORD_SKP;
          index_next = emit_index + 3'd1;
        end
      end

      default: begin
        state_next = TX_IDLE;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= TX_IDLE;
      index        <= 3'd0;
      delay_count  <= 8'd0;
      block_count  <= 16'd0;
      eds_block    <= 1'b0;
      last_block   <= 1'b0;
      stop_pending <= 1'b0;
      parity       <= 1'b0;
    end else begin
      state  <= state_next;
      index  <= index_next;
      parity <= parity_next;

      // Start delay
      if ((state == TX_IDLE) && run_start) begin
        delay_count <= start_delay - 8'd1;
      end else if ((state == TX_DELAY) && (delay_count != 8'd0)) begin
        delay_count <= delay_count - 8'd1;
      end

      // Stop at the next data block
      if (state_next == TX_IDLE) begin
        stop_pending <= 1'b0;
      end else if (!run) begin
        stop_pending <= 1'b1;
      end

      // Data blocks since SDS or SKP
      if (count_clear) begin
        block_count <= 16'd0;
      end else if ((emit_state == TX_DATA) && (emit_index == 3'd0)) begin
        eds_block  <= stop || block_due;
        last_block <= stop;
        if (block_count != '1) begin
          block_count <= block_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lfsr <= lfsr_next;
  end

  // ---------------------------------------------------------------------------
  // PHY word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data  <= 32'd0;
      tx_sync  <= 2'b00;
      tx_start <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      tx_data  <= word;
      tx_sync  <= sync;
      tx_start <= start;
      tx_valid <= valid;
    end
  end

endmodule
