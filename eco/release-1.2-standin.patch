Development stand-in for the release 1.2 count rule: the remainder of the fill term is kept as a carry in the state word and added at the next decision.

diff --git a/model/fgm_model.py b/model/fgm_model.py
index 09b6e2c..dcbcac6 100644
--- a/model/fgm_model.py
+++ b/model/fgm_model.py
@@ -286,6 +286,7 @@ def simulate_counts(fmt, pages, rates, multiframes, start_mf=0, in_force="curren
     counts = {c: [0] * (multiframes + 2) for c in channels}
     fill = {c: 0 for c in channels}
     previous_fill = {c: 0 for c in channels}
+    carry = {c: 0 for c in channels}
     phase = {c: 0.0 for c in channels}
     drops = {c: 0 for c in channels}
     dropped_since = {c: 0 for c in channels}
@@ -333,9 +334,11 @@ def simulate_counts(fmt, pages, rates, multiframes, start_mf=0, in_force="curren
                     change = fill[ch] - previous_fill[ch]
                     if drop_aware:
                         change += dropped_since[ch]
-                    value = base + change + math.floor((fill[ch] - 3 * q // 8) / 4)
+                    # the remainder of the fill term waits for the next decision
+                    value = base + change + math.floor((fill[ch] - 3 * q // 8) / 4) + carry[ch]
                     counts[ch][mf + 2] = max(0, min(value, max(p_target - 1, 0)))
                     previous_fill[ch] = fill[ch]
+                    carry[ch] = (fill[ch] - 3 * q // 8) % 4
                     dropped_since[ch] = 0
     return counts, drops, empties, peak
 
diff --git a/rtl/map_count.sv b/rtl/map_count.sv
index 171bada..b5ecca8 100644
--- a/rtl/map_count.sv
+++ b/rtl/map_count.sv
@@ -42,10 +42,15 @@ module map_count
   // two drops a cycle at most, and no client writes before the clear ends.
   localparam int PB = $clog2(4 * N_CHANNELS + 16);
 
-  // state register file: the fill seen at the previous decision and the drops since, cleared after reset
+  // The shift of the fill term drops its remainder. The remainder is kept in the state word
+  // above the drops, as a signed carry, and added at the channel's next decision.
+  localparam int RB = 8;
+  localparam int RP = FILL_BITS + DB;
+
+  // state register file: the fill seen at the previous decision, the drops since and the carry, cleared after reset
   logic        state_ren;
   logic [6:0]  state_raddr;
-  // the word holds only the fill and the drops, so its other bits are never read
+  // the word holds only the fill, the drops and the carry, so its other bits are never read
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0] state_rdata;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -232,6 +237,7 @@ module map_count
   logic [CB-1:0]               s2_force;
   logic [CB-1:0]               s2_limit;
   logic signed [GAIN_BITS-1:0] s2_fill_term;
+  logic signed [RB-1:0]        s2_carry;
 
   logic [CB-1:0]               positions;
   logic signed [GAIN_BITS-1:0] fill_offset;
@@ -265,13 +271,14 @@ module map_count
     s2_fill <= s1_fill;
     s2_previous <= state_rdata[FILL_BITS-1:0];
     s2_stored <= state_rdata[FILL_BITS +: DB];
+    s2_carry <= state_rdata[RP +: RB];
     s2_pending <= s1_pending;
     s2_force <= force_count;
     s2_limit <= (s1_subslots == '0) ? '0 : positions - CB'(1);
     s2_fill_term <= fill_offset >>> 2;
   end
 
-  // stage 3: count in force plus drops, change of fill plus the fill term
+  // stage 3: count in force plus drops, change of fill plus the fill term and the carry
   logic                        s3_valid;
   logic [6:0]                  s3_chan;
   logic [FILL_BITS-1:0]        s3_fill;
@@ -292,7 +299,8 @@ module map_count
     s3_fill <= s2_fill;
     s3_base <= (CB+1)'(s2_force) + (CB+1)'(s2_stored) + (CB+1)'(s2_pending);
     s3_limit <= s2_limit;
-    s3_change <= $signed({3'b0, s2_fill}) - $signed({3'b0, s2_previous}) + (GAIN_BITS+2)'(s2_fill_term);
+    s3_change <= $signed({3'b0, s2_fill}) - $signed({3'b0, s2_previous}) + (GAIN_BITS+2)'(s2_fill_term)
+               + (GAIN_BITS+2)'(s2_carry);
   end
 
   // stage 4: new count before the limits
@@ -356,6 +364,11 @@ module map_count
   assign moved_sum = (DB+1)'(s2_stored) + (DB+1)'(s2_pending);
   assign moved = moved_sum[DB] ? '1 : moved_sum[DB-1:0];
 
+  // the remainder of floor((F - 3Q/8) / 4), as the next decision adds it
+  logic [RB-1:0] write_carry;
+
+  assign write_carry = RB'(2'(write_fill - FILL_BITS'(QUEUE * 3 / 8)));
+
   // a decision leaves no stored drops
   always_comb begin
     state_wen = clearing | wr_valid | s2_move;
@@ -364,10 +377,10 @@ module map_count
       state_wdata = 64'd0;
     end else if (wr_valid) begin
       state_waddr = wr_chan;
-      state_wdata = 64'(write_fill);
+      state_wdata = 64'({write_carry, DB'(0), write_fill});
     end else begin
       state_waddr = s2_chan;
-      state_wdata = 64'({moved, s2_previous});
+      state_wdata = 64'({s2_carry, moved, s2_previous});
     end
   end
 
diff --git a/tests/unit/map_dmp_tb.sv b/tests/unit/map_dmp_tb.sv
index ff49c10..3eb874a 100644
--- a/tests/unit/map_dmp_tb.sv
+++ b/tests/unit/map_dmp_tb.sv
@@ -490,6 +490,8 @@ module map_dmp_tb;
     f = fill_at[mf - 1][c];
     previous = mf >= 2 ? fill_at[mf - 2][c] : 0;
     value = force_history[mf - 1][c] + f - previous + drops_at[mf - 1][c] + ((f - Q * 3 / 8) >>> 2);
+    // the remainder of the previous decision's fill term is carried into this one
+    if (mf >= 2) value += (previous - Q * 3 / 8) & 3;
     limit = limit_of(tx_announce, c);
     if (value < 0) value = 0;
     if (value > limit) value = limit;
