--- a/rtl/lkf_range_map.sv
+++ b/rtl/lkf_range_map.sv
@@ -148,14 +148,42 @@
 
   // Pairs of requests in one bank, lower slot first. The request bits are
   // taken in here so that the arbiter's hold is an OR of registered terms.
-  // The bank compare is ready long before the table-limit compare, so each
-  // term is one AND behind the request bits.
+  // A slot whose table address (bank and row) equals that of the nearest lower
+  // slot with a request shares that slot's read. Such runs of slots make one
+  // read, so a pair inside a run has no term and A6 grants the run together.
+  logic [SLOTS-1:0][SLOTS-1:0] same_address;
+
+  for (genvar lower = 0; lower < SLOTS; lower++) begin : g_address
+    for (genvar upper = 0; upper < SLOTS; upper++) begin : g_upper
+      if (lower < upper) begin : g_pair
+        assign same_address[lower][upper] = requests[lower].bank == requests[upper].bank
+                                            && requests[lower].row == requests[upper].row;
+      end else begin : g_none
+        assign same_address[lower][upper] = 1'b0;
+      end
+    end
+  end
+
+  // Each pair is decided from its own address compares and the request bits,
+  // without waiting for the share decision of the slots between.
   for (genvar lower = 0; lower < SLOTS; lower++) begin : g_conflict
+    logic [SLOTS-1:0] run_agrees;
+
     for (genvar upper = 0; upper < SLOTS; upper++) begin : g_upper
+      if (upper == lower) begin : g_first
+        assign run_agrees[upper] = 1'b1;
+      end else if (upper > lower) begin : g_next
+        assign run_agrees[upper] = run_agrees[upper-1]
+                                   && (!requests[upper].request || same_address[lower][upper]);
+      end else begin : g_below
+        assign run_agrees[upper] = 1'b0;
+      end
+
       if (lower < upper) begin : g_pair
         assign conflict[lower][upper] = requests[lower].request
                                         && requests[upper].request
-                                        && requests[lower].bank == requests[upper].bank;
+                                        && requests[lower].bank == requests[upper].bank
+                                        && !(same_address[lower][upper] && run_agrees[upper-1]);
       end else begin : g_none
         assign conflict[lower][upper] = 1'b0;
       end
