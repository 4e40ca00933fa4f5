# ===========================================================================
# rtl.patch : control SKP, data parity and event 14 in the lanes
# ===========================================================================
# Applied with patch -p1 to a copy of the frozen sources (eco/Makefile).

diff --git a/rtl/quad/deskew_lane.sv b/rtl/quad/deskew_lane.sv
--- a/rtl/quad/deskew_lane.sv
+++ b/rtl/quad/deskew_lane.sv
@@ -42,11 +42,15 @@
 
   logic in_skp;
   logic skp_first;
+  logic skp_end_symbol;
   logic skp_end;
   logic store;
 
+  // A control SKP is stored as two words like a standard one
+  assign skp_end_symbol = (rx_data[7:0] == SYMBOL_SKP_END) || (rx_data[7:0] == SYMBOL_SKP_END_CTL);
+
   assign skp_first = rx_valid && rx_start && (rx_sync == SYNC_OS) && (rx_data == WORD_SKP);
-  assign skp_end   = rx_valid && !rx_start && in_skp && (rx_data[7:0] == SYMBOL_SKP_END);
+  assign skp_end   = rx_valid && !rx_start && in_skp && skp_end_symbol;
 
   // Middle words of a SKP are dropped
   assign store = rx_valid && (rx_start || !in_skp || skp_end);
diff --git a/rtl/quad/rx_lane.sv b/rtl/quad/rx_lane.sv
--- a/rtl/quad/rx_lane.sv
+++ b/rtl/quad/rx_lane.sv
@@ -100,6 +100,7 @@
   logic        is_ts2;
   logic        is_ts;
   logic        skp_more;
+  logic        skp_control;
   logic        skp_final;
   logic        skp_bad;
   logic        skp_cut;
@@ -126,7 +127,8 @@
 
   // SKP words after the first
   assign skp_more        = word_more && (block_kind == BLOCK_SKP);
-  assign skp_final       = skp_more && (word_data[7:0] == SYMBOL_SKP_END);
+  assign skp_control     = (word_data[7:0] == SYMBOL_SKP_END_CTL);
+  assign skp_final       = skp_more && ((word_data[7:0] == SYMBOL_SKP_END) || skp_control);
   assign skp_bad         = skp_more && !skp_final && (word_data != WORD_SKP);
   assign skp_cut         = word_new && block_open && (block_kind == BLOCK_SKP);
   assign skp_length_next = (skp_length == 4'hF) ? skp_length : skp_length + 4'd1;
@@ -306,6 +308,32 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Data parity
+  // ---------------------------------------------------------------------------
+
+  logic data_parity;
+  logic parity_due;
+
+  // The parity clears at the SKP_END word rather than at the SKP's first
+  // word, so it still holds the data blocks' parity when the bit arrives.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      data_parity <= 1'b0;
+      parity_due  <= 1'b0;
+    end else begin
+      if (word_new) begin
+        parity_due <= last_data;
+      end
+
+      if ((os_start && is_sds) || skp_final) begin
+        data_parity <= 1'b0;
+      end else if (data_word) begin
+        data_parity <= data_parity ^ (^word_data);
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Events
   // ---------------------------------------------------------------------------
 
@@ -334,10 +362,12 @@
     events[EV_UNKNOWN_OS]   = os_start && !(is_eieos || is_sds || is_skp || is_ts);
     events[EV_SKP_LENGTH]   = length_error;
     events[EV_SKP_INTERVAL] = data_start && (data_blocks == {1'b0, rx_skp_max});
-    events[EV_SKP_LFSR]     = skp_final && skp_checked && (received_state != lfsr_galois(scrambler));
+    // A control SKP carries no scrambler state, so it takes no LFSR check
+    events[EV_SKP_LFSR]     = skp_final && !skp_control && skp_checked && (received_state != lfsr_galois(scrambler));
     events[EV_FRAMING]      = os_start && in_stream && last_data && !last_eds;
     events[EV_OVERFLOW]     = overflow;
     events[EV_BLOCK_GAP]    = !word_valid && block_open;
+    events[EV_DATA_PARITY]  = skp_final && parity_due && (word_data[15] != data_parity);
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/treehopper_pkg.sv b/rtl/treehopper_pkg.sv
--- a/rtl/treehopper_pkg.sv
+++ b/rtl/treehopper_pkg.sv
@@ -40,6 +40,7 @@
   localparam logic [3:0] EV_FRAMING      = 4'd11;
   localparam logic [3:0] EV_OVERFLOW     = 4'd12;
   localparam logic [3:0] EV_BLOCK_GAP    = 4'd13;
+  localparam logic [3:0] EV_DATA_PARITY  = 4'd14;
 
   // Default seed of a logical lane: the per-lane seed of the PCI Express
   // Base Specification's 128b/130b scrambler, lane n taking that of n mod 8
