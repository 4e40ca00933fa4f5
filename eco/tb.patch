# ===========================================================================
# tb.patch : model and run eco for the control SKP and data parity
# ===========================================================================
# Applied with patch -p1 to a copy of the frozen sources (eco/Makefile).

diff --git a/tb/treehopper_model_pkg.sv b/tb/treehopper_model_pkg.sv
index 576bfee..8862b9e 100644
--- a/tb/treehopper_model_pkg.sv
+++ b/tb/treehopper_model_pkg.sv
@@ -19,6 +19,7 @@ package treehopper_model_pkg;
   localparam bit [31:0] WORD_EDS        = 32'h0090_801F;
 
   localparam bit [7:0] SYMBOL_SKP_END = 8'hE1;
+  localparam bit [7:0] SYMBOL_SKP_CTL = 8'h78;
   localparam bit [7:0] SYMBOL_TS1     = 8'h1E;
   localparam bit [7:0] SYMBOL_TS2     = 8'h2D;
   localparam bit [7:0] SYMBOL_TS1_ID  = 8'h4A;
@@ -43,6 +44,7 @@ package treehopper_model_pkg;
   localparam int EV_FRAMING      = 11;
   localparam int EV_OVERFLOW     = 12;
   localparam int EV_GAP          = 13;
+  localparam int EV_PARITY       = 14;
 
   // =========================================================================
   // Types
@@ -501,6 +503,8 @@ package treehopper_model_pkg;
     bit          block_open;
     bit          in_stream;
     bit          last_eds;
+    bit          data_parity;
+    bit          parity_due;
     bit [22:0]   lfsr;
     bit [22:0]   alt_lfsr;
     int          data_blocks;
@@ -541,6 +545,8 @@ package treehopper_model_pkg;
       block_open        = 0;
       in_stream         = 0;
       last_eds          = 0;
+      data_parity       = 0;
+      parity_due        = 0;
       lfsr              = '0;
       alt_lfsr          = '0;
       data_blocks       = 0;
@@ -597,6 +603,7 @@ package treehopper_model_pkg;
 
     function void open_block(longint cycle, lane_word_t w);
       if (kind == BLK_SKP && block_open && skp_words > 6) skp_length_error(cycle);
+      parity_due = (kind == BLK_DATA);
       word       = 0;
       block_open = 1;
       case (w.sync)
@@ -618,6 +625,7 @@ package treehopper_model_pkg;
             kind        = BLK_SDS;
             in_stream   = 1;
             data_blocks = 0;
+            data_parity = 0;
             skp_ordinal = 0;
           end else if (w.data == WORD_SKP) begin
             kind        = BLK_SKP;
@@ -668,11 +676,14 @@ package treehopper_model_pkg;
           keep(cycle, w, skp_ordinal);
           skp_start.push_back(cycle);
           skp_ordinal++;
-        end else if (w.data[7:0] == SYMBOL_SKP_END) begin
+        end else if (w.data[7:0] == SYMBOL_SKP_END || w.data[7:0] == SYMBOL_SKP_CTL) begin
           add_event(cycle, EV_SKP);
           if (skp_words > 6) skp_length_error(cycle);
           received = skp_end_state(w.data);
-          if (skp_check && received != skp_state) add_event(cycle, EV_SKP_LFSR, received[15:0]);
+          if (w.data[7:0] == SYMBOL_SKP_END && skp_check && received != skp_state)
+            add_event(cycle, EV_SKP_LFSR, received[15:0]);
+          if (parity_due && w.data[15] != data_parity) add_event(cycle, EV_PARITY);
+          data_parity = 0;
           keep(cycle, w, -1);
           block_open = 0;
         end else if (w.data != WORD_SKP) begin
@@ -690,7 +701,8 @@ package treehopper_model_pkg;
 
       case (kind)
         BLK_DATA: begin
-          signature = crc_word(signature, plain);
+          signature   = crc_word(signature, plain);
+          data_parity ^= ^w.data;
           if (keep_data) begin
             data_cycle.push_back(cycle);
             data_word.push_back(plain);
diff --git a/tb/treehopper_tb.sv b/tb/treehopper_tb.sv
index a977b59..ada3f19 100644
--- a/tb/treehopper_tb.sv
+++ b/tb/treehopper_tb.sv
@@ -1070,6 +1070,7 @@ module treehopper_tb;
     log_book.offer(cycle_events);
     update_lane_order();
     check_aligned_stream();
+    watch_control_pairs();
   endfunction
 
   always @(negedge clk) begin
@@ -2744,6 +2745,189 @@ module treehopper_tb;
     if (read_data != data) fail($sformatf("read beside a write of 0x%08h returned 0x%08h", data, read_data));
   endtask
 
+  // =========================================================================
+  // Control SKP and data parity
+  // =========================================================================
+
+  bit control_watch;
+  bit control_open [LANES];
+  int control_pairs [LANES];
+
+  // Counts a SKP's first word followed by a control SKP_END word in the same
+  // field of the aligned stream
+  function automatic void watch_control_pairs();
+    int        p;
+    bit [33:0] seen;
+    if (!control_watch || trc_valid !== 1'b1) return;
+    for (int field = 0; field < LANES; field++) begin
+      p    = trc_rev ? 15 - field : field;
+      seen = trc_data[34*field +: 34];
+      if (control_open[p] && !trc_start[field] && seen[7:0] == SYMBOL_SKP_CTL) control_pairs[p]++;
+      control_open[p] = trc_start[field] && (seen == {SYNC_OS, WORD_SKP});
+    end
+  endfunction
+
+  // SKP k of lane p ends in the control symbol
+  function automatic bit control_skp(int p, int k);
+    if (p < 4 || p >= 13) return 1;
+    if (p < 8) return k % 2 == 1;
+    if (p == 12) return k == 3;
+    return 0;
+  endfunction
+
+  // SKP k of lane p carries the wrong parity bit
+  function automatic bit parity_flipped(int p, int k);
+    if (p < 4) return k == 2 || k == 5;
+    if (p < 8) return k == 3 || k == 4;
+    if (p < 10) return k == 6;
+    if (p < 12) return k == 1;
+    if (p == 12) return k == 3 || k == 7;
+    return k == 4;
+  endfunction
+
+  function automatic int skp_words_planned(int p, int k);
+    return (p >= 13) ? 2 + (k + p) % 5 : 4;
+  endfunction
+
+  // Index of the counter that selects the code, or -1
+  function automatic int counter_of(int p, int code);
+    for (int n = 0; n < COUNTERS; n++)
+      if (rx[p].event_sel[n] == 4'(code)) return n;
+    return -1;
+  endfunction
+
+  task automatic expect_count(int p, int code, int expected, string what);
+    int n;
+    n = counter_of(p, code);
+    if (n < 0) begin
+      fail($sformatf("lane %0d: no counter selects code %0d", p, code));
+      return;
+    end
+    reg_expect(lane_address(p, L_COUNT + 4 * n), 32'(expected), 32'hFFFF_FFFF,
+               $sformatf("lane %0d COUNT[%0d] (%s)", p, n, what));
+  endtask
+
+  // Link partner of lane p for run eco; lane 12's ordered set comes
+  // before SKP 3, and lanes 8 and 9 flip one and two bits of data block 200
+  function automatic void eco_partner(int p);
+    bit [31:0] change;
+    make_partner(p, p * 7);
+    for (int k = 0; k < 12; k++) begin
+      change = 32'h0;
+      if (control_skp(p, k)) change = {16'($urandom), 1'b0, 7'($urandom), SYMBOL_SKP_END ^ SYMBOL_SKP_CTL};
+      if (parity_flipped(p, k)) change ^= 32'h0000_8000;
+      if (change != 32'h0) partner[p].add_edit(GEN_SKP, k, skp_words_planned(p, k) - 1, change);
+      if (p >= 13) partner[p].skp_len_plan.push_back(skp_words_planned(p, k));
+    end
+    if (p == 12) begin
+      partner[p].os_before_skp[3] = 1;
+      partner[p].os_words      = '{32'h7654_3210, 32'h1111_1111, 32'h2222_2222, 32'h3333_3333};
+    end
+    if (p == 8) partner[p].add_edit(GEN_DATA, 200, 1, 32'h0000_0100);
+    if (p == 9) partner[p].add_edit(GEN_DATA, 200, 1, 32'h0001_0100);
+  endfunction
+
+  // Mismatches of one session in which the partner sent 'sent' SKPs. The SKP
+  // after lane 12's ordered set is not checked, and data block 200 comes
+  // before SKP 1.
+  function automatic int eco_mismatches(int p, int sent);
+    int count;
+    count = 0;
+    for (int k = 0; k < sent; k++)
+      if (parity_flipped(p, k) && !(p == 12 && k == 3)) count++;
+    if (p == 8 && sent > 1) count++;
+    return count;
+  endfunction
+
+  // Runs the partner until lane 15, the latest, is 300 cycles past its SKP
+  // 'skps' - 1. Every lane then stops in the data blocks after that SKP, and
+  // every control SKP that was sent reaches the north pins.
+  task automatic eco_session(int skps);
+    for (int p = 0; p < LANES; p++) eco_partner(p);
+    partner_begin();
+    do @(negedge clk); while (!(partner[15].skp_count >= skps && partner[15].state == GEN_DATA));
+    wait_cycles(300);
+    partner_end();
+    drain();
+    for (int p = 0; p < LANES; p++)
+      if (partner[p].skp_count != skps) fail($sformatf("partner lane %0d sent %0d SKPs, expected %0d", p, partner[p].skp_count, skps));
+  endtask
+
+  // Control SKPs of ordinals 'first' to 'last' - 1 against the pairs seen
+  // at the north pins since the last call
+  function automatic int check_control_pairs(int p, int first, int last);
+    int expected;
+    expected = 0;
+    for (int k = first; k < last; k++) expected += control_skp(p, k);
+    if (control_pairs[p] != expected)
+      fail($sformatf("lane %0d: %0d control SKPs reached the north pins as two words, expected %0d",
+                     p, control_pairs[p], expected));
+    control_pairs[p] = 0;
+    return expected;
+  endfunction
+
+  // Control and standard SKPs with right and wrong parity bits, aligned.
+  // Lanes 0 to 3 and 13 to 15 send control SKPs only, lanes 13 to 15 of 2
+  // to 6 words; lanes 4 to 7 alternate; lanes 8 to 11 send standard SKPs;
+  // lane 12 sends one control SKP after an ordered set. A second session
+  // after a stop starts from a new SDS, which must clear the parity.
+  task automatic run_eco();
+    bit [11:0] selections [3] = '{12'hA3E, 12'hE3A, 12'h3EA};
+    int        first_skps = 9;
+    int        second_skps = 3;
+    int        mismatches [LANES];
+    int        pairs_total;
+    int        mismatches_total;
+    load_payload(8);
+    for (int p = 0; p < LANES; p++) begin
+      set_lane(p, 0, 140, 4, 0, 1);
+      set_event_sel(p, selections[p % 3]);
+      control_pairs[p] = 0;
+      control_open[p]  = 0;
+    end
+    control_watch = 1;
+
+    // First session, aligned on SKP 0
+    fork
+      eco_session(first_skps);
+      begin
+        wait_cycles(150);
+        arm();
+        wait_aligned();
+        check_skews();
+      end
+    join
+    if (!control_skp(0, align.ordinal)) fail($sformatf("marker SKP %0d of lane 0 is not a control SKP", align.ordinal));
+    pairs_total = 0;
+    for (int p = 0; p < LANES; p++) begin
+      mismatches[p] = eco_mismatches(p, first_skps);
+      pairs_total  += check_control_pairs(p, align.ordinal, first_skps);
+    end
+
+    // Second session on the same alignment
+    eco_session(second_skps);
+    control_watch = 0;
+
+    check_lanes();
+    check_log_pointer();
+    check_record(0);
+    mismatches_total = 0;
+    for (int p = 0; p < LANES; p++) begin
+      mismatches[p] += eco_mismatches(p, second_skps);
+      if (rx[p].code_total[EV_PARITY] != mismatches[p])
+        fail($sformatf("model: lane %0d has %0d parity mismatches, planned %0d", p, rx[p].code_total[EV_PARITY], mismatches[p]));
+      expect_count(p, EV_SKP, first_skps + second_skps, "SKP");
+      expect_count(p, EV_PARITY, mismatches[p], "data parity mismatch");
+      expect_count(p, EV_SKP_LFSR, 0, "SKP LFSR error");
+      pairs_total      += check_control_pairs(p, 0, second_skps);
+      mismatches_total += mismatches[p];
+    end
+    note($sformatf("%0d control SKPs reached the north pins as two words; %0d parity mismatches planned",
+                   pairs_total, mismatches_total));
+    if (log_book.written != 1 || log_book.ring[0].code != EV_UNKNOWN_OS)
+      fail($sformatf("model: %0d records, expected lane 12's unknown ordered set alone", log_book.written));
+  endtask
+
   // =========================================================================
   // Main
   // =========================================================================
@@ -2798,6 +2982,7 @@ module treehopper_tb;
       "reversal":  run_reversal();
       "registers": run_registers();
       "host":      run_host();
+      "eco":       run_eco();
       default:     fail($sformatf("unknown run '%s'", test));
     endcase
     wait_cycles(20);
