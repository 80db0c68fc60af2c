diff -u a/rtl/tcd.sv b/rtl/tcd.sv
--- a/rtl/tcd.sv	2026-12-24 13:58:50.357789971 +0000
+++ b/rtl/tcd.sv	2026-12-24 13:59:01.412087151 +0000
@@ -198,6 +198,7 @@
   logic                   cfg_active_enable;
   logic [7:0]             cfg_active_height;
   logic [7:0]             cfg_active_count;
+  logic [5:0]             row_limit;
   logic                   frame_start_full;
   logic                   feat_error;
   logic                   tmpl_error;
@@ -233,6 +234,7 @@
     .cfg_active_height (cfg_active_height),
     .cfg_active_count  (cfg_active_count),
     .frame_start_full  (frame_start_full),
+    .row_limit         (row_limit),
     .feat_error        (feat_error),
     .tmpl_error        (tmpl_error),
     .cand_drop         (cand_drop),
@@ -633,6 +635,7 @@
     .list_pop        (list_pop),
     .list_done       (list_done),
     .det_room        (det_room),
+    .row_limit       (row_limit),
     .event_keep      (event_keep),
     .event_end       (event_end),
     .event_word      (event_word),
diff -u a/rtl/tcd_pkg.sv b/rtl/tcd_pkg.sv
--- a/rtl/tcd_pkg.sv	2026-12-24 13:58:50.357341983 +0000
+++ b/rtl/tcd_pkg.sv	2026-12-24 13:58:57.809122542 +0000
@@ -9,6 +9,7 @@
   localparam logic [15:0] ADDR_COMMIT      = 16'h004;
   localparam logic [15:0] ADDR_STATUS      = 16'h005;
   localparam logic [15:0] ADDR_ACTIVE      = 16'h006;
+  localparam logic [15:0] ADDR_ROW_LIMIT   = 16'h007;
   localparam logic [15:0] ADDR_FEAT_ERRORS = 16'h008;
   localparam logic [15:0] ADDR_TMPL_ERRORS = 16'h009;
   localparam logic [15:0] ADDR_CAND_DROPS  = 16'h00A;
@@ -27,6 +28,9 @@
   localparam logic [7:0] HEIGHT_RESET = 8'd136;
   localparam logic [7:0] HEIGHT_MIN   = 8'd12;
 
+  // Detections a row, at most
+  localparam logic [5:0] ROW_LIMIT_RESET = 6'd32;
+
   // Parameter fields
   localparam int BIAS_WIDTH      = 26;
   localparam int SHIFT_WIDTH     = 4;
diff -u a/rtl/tcd_regs.sv b/rtl/tcd_regs.sv
--- a/rtl/tcd_regs.sv	2026-12-24 13:58:50.357481855 +0000
+++ b/rtl/tcd_regs.sv	2026-12-24 14:04:40.907443785 +0000
@@ -29,6 +29,7 @@
   output logic [7:0]  cfg_active_height,
   output logic [7:0]  cfg_active_count,
   input  logic        frame_start_full,
+  output logic [5:0]  row_limit,
 
   // Events and busy
   input  logic        feat_error,
@@ -60,6 +61,7 @@
   logic        select_commit;
   logic        select_status;
   logic        select_active;
+  logic        select_row_limit;
   logic        select_feat_errors;
   logic        select_tmpl_errors;
   logic        select_cand_drops;
@@ -67,6 +69,7 @@
   logic        select_none;
   logic        height_legal;
   logic        count_legal;
+  logic        row_limit_legal;
 
   logic        write_apply;
   logic        refused;
@@ -108,6 +111,7 @@
       select_commit <= reg_addr == ADDR_COMMIT;
       select_status <= reg_addr == ADDR_STATUS;
       select_active <= reg_addr == ADDR_ACTIVE;
+      select_row_limit <= reg_addr == ADDR_ROW_LIMIT;
       select_feat_errors <= reg_addr == ADDR_FEAT_ERRORS;
       select_tmpl_errors <= reg_addr == ADDR_TMPL_ERRORS;
       select_cand_drops <= reg_addr == ADDR_CAND_DROPS;
@@ -132,11 +136,16 @@
   // Write and status
   assign write_apply = step_apply & reg_write;
   assign refused = (select_table & busy) | (select_height & ~height_legal) | (select_count & ~count_legal);
+
+  // The write data is still held at the apply step, so the row limit's range is checked there.
+  assign row_limit_legal = (reg_wdata[5:0] != 6'd0) & (reg_wdata[5:0] <= ROW_LIMIT_RESET);
   assign table_write = write_apply & select_table & ~busy;
 
   always_ff @(posedge clk) begin
     if (step_apply) begin
-      if (select_none) begin
+      if (select_row_limit) begin
+        status <= (reg_write & (busy | ~row_limit_legal)) ? STATUS_REFUSED : STATUS_DONE;
+      end else if (select_none) begin
         status <= STATUS_NO_REGISTER;
       end else if (reg_write & refused) begin
         status <= STATUS_REFUSED;
@@ -174,6 +183,16 @@
     end
   end
 
+  // Row limit
+  // It is not a shadow: a write is refused while busy, so the value never changes under a running row.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      row_limit <= ROW_LIMIT_RESET;
+    end else if (write_apply & select_row_limit & ~busy & row_limit_legal) begin
+      row_limit <= reg_wdata[5:0];
+    end
+  end
+
   // Commit and copy to the active set
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -234,6 +253,7 @@
     read_value |= {32{select_tmpl_errors}} & {16'd0, tmpl_errors};
     read_value |= {32{select_cand_drops}} & {16'd0, cand_drops};
     read_value |= {32{select_table}} & table_rdata;
+    read_value |= {32{select_row_limit}} & {26'd0, row_limit};
   end
 
   // Result, held for the bridge until the next access
diff -u a/rtl/tcd_suppress.sv b/rtl/tcd_suppress.sv
--- a/rtl/tcd_suppress.sv	2026-12-24 13:58:50.357617048 +0000
+++ b/rtl/tcd_suppress.sv	2026-12-24 13:58:57.812365412 +0000
@@ -16,6 +16,7 @@
   output logic        list_done,
 
   input  logic        det_room,
+  input  logic [5:0]  row_limit,
   output logic        event_keep,
   output logic        event_end,
   output logic [40:0] event_word,
@@ -47,6 +48,10 @@
   logic [ENTRIES-1:0]  next_overlap;
   logic                next_previous_overlap;
 
+  logic [5:0]          row_keeps;
+  logic                at_limit;
+  logic                limit_reached;
+
   // Columns at most one apart from the head
   // We form the head's neighbour columns once, so each entry needs only equality compares.
   logic [8:0] head_column;
@@ -138,7 +143,22 @@
     end
   end
 
-  assign next_previous_overlap = keep & column_near(decide_word[31:24]);
+  // Row limit
+  // The keep that reaches the limit must stop the very next candidate, so it goes through the
+  // previous-overlap bit, which the keep decision already reads. The decision gains no gate.
+  assign at_limit = row_keeps == row_limit - 6'd1;
+
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      row_keeps <= '0;
+      limit_reached <= 1'b0;
+    end else if (keep && det_room) begin
+      row_keeps <= row_keeps + 6'd1;
+      limit_reached <= limit_reached | at_limit;
+    end
+  end
+
+  assign next_previous_overlap = keep & (column_near(decide_word[31:24]) | at_limit) | limit_reached;
 
   // Decide stage
   always_ff @(posedge clk) begin
