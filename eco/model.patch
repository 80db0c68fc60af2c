--- a/tb/tcd_model_pkg.sv
+++ b/tb/tcd_model_pkg.sv
@@ -1,8 +1,9 @@
 // Bit-exact reference model of the detector, run by the testbench beside the design.
 // It holds one frame of features, the templates and the parameter table, and computes one
-// output row at a time from exact sums through scoring, the candidate cap, the top 32 and
-// suppression. The kept list lives across rows. Overlap is evaluated as box areas and the
-// entry to replace is found by age, so the model shares none of the design's reduced forms.
+// output row at a time from exact sums through scoring, the candidate cap, the top 32,
+// suppression and the row limit. The kept list lives across rows. Overlap is evaluated as box
+// areas and the entry to replace is found by age, so the model shares none of the design's
+// reduced forms.
 package tcd_model_pkg;
 
   localparam int MAX_ROWS       = 9;
@@ -17,6 +18,7 @@
   localparam int CANDIDATE_CAP  = 256;
   localparam int TOP_COUNT      = 32;
   localparam int KEPT_ENTRIES   = 16;
+  localparam int RESET_ROW_LIMIT = 32;
 
   typedef struct {
     int score;
@@ -80,7 +82,8 @@
     int feature [FEATURE_ROWS * ROW_STRIDE];
     int weight [MAX_TEMPLATES * ELEMENTS];
 
-    // Parameter table
+    // Registers
+    int row_limit;
     int bias_table [MAX_TEMPLATES];
     int shift_table [MAX_TEMPLATES];
     int threshold_table [MAX_TEMPLATES];
@@ -106,6 +109,7 @@
     endfunction
 
     function void reset();
+      row_limit = RESET_ROW_LIMIT;
       for (int t = 0; t < MAX_TEMPLATES; t++) begin
         bias_table[t] = 0;
         shift_table[t] = 0;
@@ -122,6 +126,12 @@
       threshold_table[t] = (threshold << 16) >>> 16;
     endfunction
 
+    function void set_row_limit(int limit);
+      if (limit < 1 || limit > TOP_COUNT)
+        $fatal(1, "tcd_model: row limit %0d outside 1..%0d", limit, TOP_COUNT);
+      row_limit = limit;
+    endfunction
+
     function void set_weight(int t, int e, int w);
       check_template(t);
       if (e < 0 || e >= ELEMENTS)
@@ -227,11 +237,12 @@
         order_count++;
       end
 
-      // Greedy suppression
+      // Greedy suppression up to the row limit. Candidates past the limit are neither emitted
+      // nor kept, so they suppress nothing.
       dets.delete();
       if (y == 0)
         clear_kept();
-      for (int n = 0; n < order_count; n++) begin
+      for (int n = 0; n < order_count && dets.size() < row_limit; n++) begin
         candidate_t current;
         bit suppressed;
         current = candidate_list[order[n]];
