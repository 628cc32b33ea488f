--- a/rtl/lkf_bank_arbiter.sv
+++ b/rtl/lkf_bank_arbiter.sv
@@ -12,6 +12,7 @@
   input  beat_t                       m5_beat,
   input  slot_request_t [SLOTS-1:0]   m5_requests,
   input  logic [SLOTS-1:0][SLOTS-1:0] m5_conflict,
+  input  logic [SLOTS-1:1]            m5_share,
 
   output logic                        stall,
   output logic [SLOTS-1:0]            grant,
@@ -25,20 +26,41 @@
 
   logic [SLOTS-1:0]            served;
   logic [SLOTS-1:0][SLOTS-1:0] lower_waiting;
+  logic [SLOTS-1:0]            bank_grant;
+  logic [SLOTS-1:1]            reader_grant;
 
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
+    // the slot whose read it shares
+    assign bank_grant[slot] = m5_beat.word & m5_requests[slot].request & ~served[slot] & ~(|lower_waiting[slot]);
+
+    if (slot == 0) begin : g_first
+      assign grant[slot] = bank_grant[slot];
+    end else begin : g_next
+      assign grant[slot] = bank_grant[slot] & (~m5_share[slot] | reader_grant[slot]);
+    end
+  end
+
+  // Grant of the nearest lower slot that reads for itself. Slots without a
+  // request and sharing slots are passed over, so every slot of a run of
+  // equal addresses goes with the run's first slot. The ripple feeds the
+  // gather, the return path and the served flags, none of them on the stall
+  // loop.
+  assign reader_grant[1] = bank_grant[0];
+
+  for (genvar slot = 2; slot < SLOTS; slot++) begin : g_reader
+    assign reader_grant[slot] = (bank_grant[slot-1] & ~m5_share[slot-1])
+                                | ((~m5_requests[slot-1].request | m5_share[slot-1]) & reader_grant[slot-1]);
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
@@ -162,6 +163,38 @@
     end
   end
 
+  // A slot shares the read of the nearest lower slot that makes a request,
+  // when both have the same bank and row, whatever their entries. Slots
+  // without a request in between are passed over.
+  logic [SLOTS-1:1]            share;
+  logic [SLOTS-1:0]            request_bits;
+  logic [SLOTS-1:1][SLOTS-1:0] nearest_equal;
+
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_request_bits
+    assign request_bits[slot] = requests[slot].request;
+  end
+
+  // Every pair has its own row compare, so that the request bits, which
+  // settle last, only gate finished compares. Carrying the nearest request's
+  // address up through the slots instead puts a chain of muxes and a compare
+  // behind the request bits.
+  for (genvar upper = 1; upper < SLOTS; upper++) begin : g_share
+    for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
+      if (lower + 1 == upper) begin : g_next
+        assign nearest_equal[upper][lower] = conflict[lower][upper]
+                                             && requests[lower].row == requests[upper].row;
+      end else if (lower < upper) begin : g_gap
+        assign nearest_equal[upper][lower] = conflict[lower][upper]
+                                             && requests[lower].row == requests[upper].row
+                                             && request_bits[upper-1:lower+1] == '0;
+      end else begin : g_none
+        assign nearest_equal[upper][lower] = 1'b0;
+      end
+    end
+
+    assign share[upper] = nearest_equal[upper] != '0;
+  end
+
   // ==========================================================================
   // M5 register
   // ==========================================================================
@@ -188,6 +221,7 @@
     m5_lanes    <= m4_lanes;
     m5_requests <= requests;
     m5_conflict <= conflict;
+    m5_share    <= share;
   end
 
   assign m5_beat = {m5_word, m5_extra, m5_last, m5_ends, m5_lanes};
