// ===========================================================================
// treehopper_pkg.sv : shared constants of Treehopper-PCS
// ===========================================================================

package treehopper_pkg;

  // Event counters per lane, set from the first synthesis
  localparam int EVENT_COUNTERS = 6;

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

  // Default seed of a logical lane
  function automatic logic [22:0] default_seed(input logic [3:0] lane);
    default_seed = 23'h1D_BFBC ^ {3'd0, lane, 16'd0};
  endfunction

endpackage
