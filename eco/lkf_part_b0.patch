--- a/rtl/lkf_bank_arbiter.sv
+++ b/rtl/lkf_bank_arbiter.sv
@@ -12,6 +12,7 @@
   input  beat_t                       m5_beat,
   input  slot_request_t [SLOTS-1:0]   m5_requests,
   input  logic [SLOTS-1:0][SLOTS-1:0] m5_conflict,
+  input  logic [SLOTS-1:1]            m5_share,
 
   output logic                        stall,
   output logic [SLOTS-1:0]            grant,
@@ -28,17 +29,24 @@
 
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
 
-    // Waiting lower slots in the same bank
+    // Waiting lower slots in the same bank, none for a sharing slot
     for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
       if (lower < slot) begin : g_pair
-        assign lower_waiting[slot][lower] = m5_conflict[lower][slot] & ~served[lower];
+        assign lower_waiting[slot][lower] = m5_conflict[lower][slot] & ~served[lower] & ~m5_share[slot];
       end else begin : g_none
         assign lower_waiting[slot][lower] = 1'b0;
       end
     end
 
-    // Each bank grants its lowest waiting slot
-    assign grant[slot] = m5_beat.word & m5_requests[slot].request & ~served[slot] & ~(|lower_waiting[slot]);
+    // Each bank grants its lowest waiting slot, and a sharing slot goes with
+    // the slot below it. A run of equal addresses ripples through up to seven
+    // grants into the gather, which is off the stall loop.
+    if (slot == 0) begin : g_first
+      assign grant[slot] = m5_beat.word & m5_requests[slot].request & ~served[slot] & ~(|lower_waiting[slot]);
+    end else begin : g_next
+      assign grant[slot] = m5_beat.word & m5_requests[slot].request & ~served[slot] & ~(|lower_waiting[slot])
+                           & (~m5_share[slot] | grant[slot-1]);
+    end
   end
 
   // The stall closes a one-cycle loop through the V0 to M5 clock gates, so it
--- a/rtl/lkf_part.sv
+++ b/rtl/lkf_part.sv
@@ -157,6 +157,7 @@
   beat_t                       m5_beat;
   slot_request_t [SLOTS-1:0]   m5_requests;
   logic [SLOTS-1:0][SLOTS-1:0] m5_conflict;
+  logic [SLOTS-1:1]            m5_share;
 
   lkf_range_map u_range_map (
     .clk           (clk),
@@ -168,7 +169,8 @@
     .f3_slots      (f3_slots),
     .m5_beat       (m5_beat),
     .m5_requests   (m5_requests),
-    .m5_conflict   (m5_conflict)
+    .m5_conflict   (m5_conflict),
+    .m5_share      (m5_share)
   );
 
   // ==========================================================================
@@ -193,6 +195,7 @@
     .m5_beat      (m5_beat),
     .m5_requests  (m5_requests),
     .m5_conflict  (m5_conflict),
+    .m5_share     (m5_share),
     .stall        (stall),
     .grant        (grant),
     .a6_beat      (a6_beat),
--- a/rtl/lkf_range_map.sv
+++ b/rtl/lkf_range_map.sv
@@ -14,7 +14,8 @@
   input  slot_cp_t [SLOTS-1:0]        f3_slots,
   output beat_t                       m5_beat,
   output slot_request_t [SLOTS-1:0]   m5_requests,
-  output logic [SLOTS-1:0][SLOTS-1:0] m5_conflict
+  output logic [SLOTS-1:0][SLOTS-1:0] m5_conflict,
+  output logic [SLOTS-1:1]            m5_share
 );
 
   // The stage flags sit behind the stage gates, so reset opens them
@@ -162,6 +163,15 @@
     end
   end
 
+  // A slot shares the read of the slot below it when both request the same
+  // bank and row, whatever their entries. A slot without a request between
+  // two equal lookups stops the share.
+  logic [SLOTS-1:1] share;
+
+  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_share
+    assign share[slot] = conflict[slot-1][slot] && requests[slot].row == requests[slot-1].row;
+  end
+
   // ==========================================================================
   // M5 register
   // ==========================================================================
@@ -188,6 +198,7 @@
     m5_lanes    <= m4_lanes;
     m5_requests <= requests;
     m5_conflict <= conflict;
+    m5_share    <= share;
   end
 
   assign m5_beat = {m5_word, m5_extra, m5_last, m5_ends, m5_lanes};
