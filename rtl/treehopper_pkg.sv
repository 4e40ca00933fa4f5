// ===========================================================================
// treehopper_pkg.sv : shared constants of Treehopper-PCS
// ===========================================================================

package treehopper_pkg;

  // Event counters per lane, set from the first synthesis
  localparam int EVENT_COUNTERS = 3;

  // Ordered-set words
  localparam logic [31:0] WORD_EIEOS_0 = 32'h0000_0000;
  localparam logic [31:0] WORD_EIEOS_1 = 32'hFFFF_FFFF;
  localparam logic [31:0] WORD_SDS_0   = 32'h5555_55E1;
  localparam logic [31:0] WORD_SDS_N   = 32'h5555_5555;
  localparam logic [31:0] WORD_SKP     = 32'hAAAA_AAAA;
  localparam logic [31:0] WORD_EDS     = 32'h0090_801F;

  localparam logic [7:0]  SYMBOL_SKP_END     = 8'hE1;
  localparam logic [7:0]  SYMBOL_SKP_END_CTL = 8'h78;
  localparam logic [7:0]  SYMBOL_TS1         = 8'h1E;
  localparam logic [7:0]  SYMBOL_TS2         = 8'h2D;
  localparam logic [7:0]  SYMBOL_TS1_ID      = 8'h4A;
  localparam logic [7:0]  SYMBOL_TS2_ID      = 8'h45;

  localparam logic [1:0]  SYNC_DATA = 2'b10;
  localparam logic [1:0]  SYNC_OS   = 2'b01;

  // Event codes
  localparam logic [3:0] EV_NONE         = 4'd0;
  localparam logic [3:0] EV_DATA_BLOCK   = 4'd1;
  localparam logic [3:0] EV_ORDERED_SET  = 4'd2;
  localparam logic [3:0] EV_SKP          = 4'd3;
  localparam logic [3:0] EV_EIEOS        = 4'd4;
  localparam logic [3:0] EV_TRAINING_SET = 4'd5;
  localparam logic [3:0] EV_SYNC_ERROR   = 4'd6;
  localparam logic [3:0] EV_UNKNOWN_OS   = 4'd7;
  localparam logic [3:0] EV_SKP_LENGTH   = 4'd8;
  localparam logic [3:0] EV_SKP_INTERVAL = 4'd9;
  localparam logic [3:0] EV_SKP_LFSR     = 4'd10;
  localparam logic [3:0] EV_FRAMING      = 4'd11;
  localparam logic [3:0] EV_OVERFLOW     = 4'd12;
  localparam logic [3:0] EV_BLOCK_GAP    = 4'd13;

  // Default seed of a logical lane: the per-lane seed of the PCI Express
  // Base Specification's 128b/130b scrambler, lane n taking that of n mod 8
  localparam logic [7:0][22:0] LANE_SEEDS = {
    23'h1B_B807, 23'h02_77CE, 23'h19_CFC9, 23'h01_0F12,
    23'h18_C0DB, 23'h1E_C760, 23'h06_07BB, 23'h1D_BFBC
  };

  function automatic logic [22:0] default_seed(input logic [3:0] lane);
    default_seed = LANE_SEEDS[lane[2:0]];
  endfunction

  // ---------------------------------------------------------------------------
  // Lane register words
  // ---------------------------------------------------------------------------

  // Word index of a lane register on reg_addr[5:0]
  localparam logic [5:0] LANE_REG_CTRL       = 6'h00;
  localparam logic [5:0] LANE_REG_SEED       = 6'h01;
  localparam logic [5:0] LANE_REG_ALT_SEED   = 6'h02;
  localparam logic [5:0] LANE_REG_SKP_CTRL   = 6'h03;
  localparam logic [5:0] LANE_REG_RX_SKP_MAX = 6'h04;
  localparam logic [5:0] LANE_REG_STATUS     = 6'h05;
  localparam logic [5:0] LANE_REG_SIGNATURE  = 6'h06;
  localparam logic [5:0] LANE_REG_EVENT_SEL  = 6'h07;
  localparam logic [5:0] LANE_REG_COUNT      = 6'h08;
  localparam logic [5:0] LANE_REG_LOG_LOST   = 6'h10;

  localparam logic [15:0] SKP_BLOCKS_RESET = 16'd370;
  localparam logic [2:0]  SKP_LEN_RESET    = 3'd4;
  localparam logic [15:0] RX_SKP_MAX_RESET = 16'd375;

  // ---------------------------------------------------------------------------
  // Scrambler
  // ---------------------------------------------------------------------------

  // The scrambler of the PCI Express Base Specification for 8.0 GT/s and
  // above is the Galois register of G(X) = X^23 + X^21 + X^16 + X^8 + X^5 +
  // X^2 + 1: D[22] is the output, it feeds D[0] and is XORed into the inputs
  // of D[2], D[5], D[8], D[16] and D[21]. Seeds and the state in a SKP_END
  // word are that register's D[22:0].
  localparam logic [22:0] LFSR_TAPS = 23'h21_0124;

  // The lanes hold the scrambler as its next 23 outputs instead, the first
  // in bit 22. Of the 32 keystream bits of a word, 23 are then the state
  // itself. In this form it steps as the Fibonacci register of the
  // reciprocal polynomial, and lfsr_window and lfsr_galois convert.
  typedef logic [22:0][22:0] lfsr_masks_t;
  typedef logic [31:0][22:0] stream_masks_t;

  function automatic lfsr_masks_t lfsr_step_masks(input lfsr_masks_t masks);
    lfsr_step_masks = {masks[21:0], masks[22] ^ masks[20] ^ masks[17] ^ masks[14] ^ masks[6] ^ masks[1]};
  endfunction

  // Output t of the Galois register is D[22 - t] XORed with output
  // t - 23 + m for each tap m of at least 23 - t
  function automatic logic [22:0] lfsr_window(input logic [22:0] galois);
    for (int t = 0; t < 23; t++) begin
      lfsr_window[22 - t] = galois[22 - t];
      for (int m = 23 - t; m < 23; m++) begin
        if (LFSR_TAPS[m]) begin
          lfsr_window[22 - t] ^= lfsr_window[45 - t - m];
        end
      end
    end
  endfunction

  function automatic logic [22:0] lfsr_galois(input logic [22:0] window);
    for (int t = 0; t < 23; t++) begin
      lfsr_galois[22 - t] = window[22 - t];
      for (int m = 23 - t; m < 23; m++) begin
        if (LFSR_TAPS[m]) begin
          lfsr_galois[22 - t] ^= window[45 - t - m];
        end
      end
    end
  endfunction

  // The 32 steps of a word are flattened into one mask per bit, so each bit
  // is a single XOR tree of the state rather than a chain of 32 steps.
  function automatic lfsr_masks_t lfsr_identity_masks();
    lfsr_masks_t masks;
    for (int k = 0; k < 23; k++) begin
      masks[k] = 23'd1 << k;
    end
    lfsr_identity_masks = masks;
  endfunction

  function automatic lfsr_masks_t lfsr_advance_masks();
    lfsr_masks_t masks;
    masks = lfsr_identity_masks();
    for (int i = 0; i < 32; i++) begin
      masks = lfsr_step_masks(masks);
    end
    lfsr_advance_masks = masks;
  endfunction

  function automatic stream_masks_t lfsr_stream_masks();
    lfsr_masks_t   masks;
    stream_masks_t stream;
    masks = lfsr_identity_masks();
    for (int i = 0; i < 32; i++) begin
      stream[i] = masks[22];
      masks     = lfsr_step_masks(masks);
    end
    lfsr_stream_masks = stream;
  endfunction

  localparam lfsr_masks_t   LFSR_ADVANCE = lfsr_advance_masks();
  localparam stream_masks_t LFSR_STREAM  = lfsr_stream_masks();

  // State after the 32 steps of one word
  function automatic logic [22:0] lfsr_advance(input logic [22:0] state);
    for (int k = 0; k < 23; k++) begin
      lfsr_advance[k] = ^(state & LFSR_ADVANCE[k]);
    end
  endfunction

  // Scrambler output for the 32 bits of one word, bit 0 first
  function automatic logic [31:0] lfsr_keystream(input logic [22:0] state);
    for (int i = 0; i < 32; i++) begin
      lfsr_keystream[i] = ^(state & LFSR_STREAM[i]);
    end
  endfunction

  function automatic logic [31:0] skp_end_word(input logic [22:0] state, input logic parity);
    skp_end_word = {state[7:0], state[15:8], parity, state[22:16], SYMBOL_SKP_END};
  endfunction

  // ---------------------------------------------------------------------------
  // Signature
  // ---------------------------------------------------------------------------

  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;

  // Masks of the signature bits and word bits that feed each new bit
  typedef logic [31:0][63:0] crc_masks_t;

  function automatic crc_masks_t crc32_masks();
    crc_masks_t masks;
    logic [63:0] feedback;
    for (int k = 0; k < 32; k++) begin
      masks[k] = 64'd1 << k;
    end
    for (int i = 0; i < 32; i++) begin
      feedback = masks[31] ^ (64'd1 << (32 + i));
      for (int k = 31; k > 0; k--) begin
        masks[k] = masks[k-1] ^ (CRC32_POLY[k] ? feedback : 64'd0);
      end
      masks[0] = CRC32_POLY[0] ? feedback : 64'd0;
    end
    crc32_masks = masks;
  endfunction

  localparam crc_masks_t CRC32_MASKS = crc32_masks();

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    for (int k = 0; k < 32; k++) begin
      crc32_word[k] = ^({word, crc} & CRC32_MASKS[k]);
    end
  endfunction

endpackage
