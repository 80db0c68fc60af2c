--- a/tb/tcd_tb.sv
+++ b/tb/tcd_tb.sv
@@ -10,6 +10,7 @@
   import tcd_tb_pkg::*;
 
   localparam int RESET_HEIGHT = 136;
+  localparam int RESET_ROW_LIMIT = 32;
 
   // Register map
   localparam int ADDR_ID = 'h000;
@@ -19,6 +20,7 @@
   localparam int ADDR_COMMIT = 'h004;
   localparam int ADDR_STATUS = 'h005;
   localparam int ADDR_ACTIVE = 'h006;
+  localparam int ADDR_ROW_LIMIT = 'h007;
   localparam int ADDR_FEAT_ERRORS = 'h008;
   localparam int ADDR_TMPL_ERRORS = 'h009;
   localparam int ADDR_CAND_DROPS = 'h00A;
@@ -934,6 +936,7 @@
     reg_expect(ADDR_COMMIT, 32'h0, 32'h1, "COMMIT after reset");
     reg_expect(ADDR_ACTIVE, active_word(0, RESET_HEIGHT, stim.max_templates), 32'h1_FFFF,
                "ACTIVE after reset");
+    reg_expect(ADDR_ROW_LIMIT, RESET_ROW_LIMIT, 32'hFFFF_FFFF, "ROW_LIMIT after reset");
     reg_expect(ADDR_FEAT_ERRORS, 32'h0, 32'hFFFF, "FEAT_ERRORS after reset");
     reg_expect(ADDR_TMPL_ERRORS, 32'h0, 32'hFFFF, "TMPL_ERRORS after reset");
     reg_expect(ADDR_CAND_DROPS, 32'h0, 32'hFFFF, "CAND_DROPS after reset");
@@ -1205,7 +1208,7 @@
     int status;
     ring_packet_t packet;
     bit received;
-    int unmapped [8];
+    int unmapped [7];
     start_watchdog(500000.0);
 
     // Reset values
@@ -1245,7 +1248,7 @@
     check_table_words();
 
     // Unmapped addresses
-    unmapped = '{'h007, 'h00B, 'h00F, 'h100, 'h3FF, 'h400 + 2 * stim.max_templates,
+    unmapped = '{'h00B, 'h00F, 'h100, 'h3FF, 'h400 + 2 * stim.max_templates,
                  'h401 + 2 * stim.max_templates, 'hFFFF};
     foreach (unmapped[i]) begin
       reg_read(unmapped[i], data, STATUS_UNMAPPED);
@@ -1945,6 +1948,591 @@
   endtask
 
   //--------------------------------------------------------------------------------------------
+  // Row limit: directed rows through single-weight templates, the register and its resets
+  //--------------------------------------------------------------------------------------------
+  localparam int LIMIT_TEMPLATES = 2;
+
+  // The row_limit run takes every row limit test in turn under one watchdog
+  bit limit_chain = 1'b0;
+
+  task automatic limit_watchdog(real limit_ns);
+    if (!limit_chain)
+      start_watchdog(limit_ns);
+  endtask
+
+  task automatic program_row_limit(int limit);
+    reg_write(ADDR_ROW_LIMIT, limit);
+    stim.model.set_row_limit(limit);
+  endtask
+
+  // Template t scores feature byte c = t of cell (x, y), so every nonzero byte is a candidate
+  task automatic program_single_templates(int count);
+    for (int t = 0; t < count; t++) begin
+      stim.weights_single(t, stim.element_of(0, 0, t), 1);
+      program_template(t, 0, 0, 1);
+    end
+    stim.load_weights();
+  endtask
+
+  // Candidates two cells apart from x = first on, so that none overlaps another of its row,
+  // with distinct scores from top_score down in random order along the row
+  function automatic void place_clear_row(int row, int first, int number, int top_score);
+    int scores[$];
+    for (int i = 0; i < number; i++)
+      scores.push_back(top_score - i);
+    scores.shuffle();
+    for (int i = 0; i < number; i++)
+      stim.feature_store[row][first + 2 * i][i % LIMIT_TEMPLATES] = 8'(scores[i]);
+  endfunction
+
+  function automatic void place(int row, int x, int t, int score);
+    stim.feature_store[row][x][t] = 8'(score);
+  endfunction
+
+  // Number of detections that the model gives the rows queued since the mark
+  function automatic int queued_detections(int mark);
+    int words;
+    words = 0;
+    for (int i = mark; i < stim.expected_queue.size(); i++)
+      if (!stim.expected_queue[i][41])
+        words++;
+    return words;
+  endfunction
+
+  function automatic void expect_count(int mark, int expected, string what);
+    if (queued_detections(mark) != expected)
+      fail($sformatf("%s: the model gives %0d detections, the test expects %0d", what,
+                     queued_detections(mark), expected));
+  endfunction
+
+  task automatic wait_idle_rows(real timeout_ns, string what);
+    wait_detections(timeout_ns, what);
+    wait_not_busy(20000.0);
+  endtask
+
+  //--------------------------------------------------------------------------------------------
+  // limit_values: limits 1, 2, 16, 31 and 32 on rows of back-to-back clear candidates, and
+  // the limit counting emitted detections rather than candidates taken
+  //--------------------------------------------------------------------------------------------
+  task automatic test_limit_values();
+    int limits [5];
+    int mark;
+    real half_row_ns;
+    limits = '{1, 2, 16, 31, 32};
+    half_row_ns = 15.0 * 576.0 * clk_period_ns;
+    limit_watchdog(half_row_ns * 10.0 * 3.0 + 300000.0);
+    program_single_templates(LIMIT_TEMPLATES);
+    configure(1, 12, LIMIT_TEMPLATES);
+    det_ready_percent = 70;
+
+    // One half-scale frame of one output row for each limit, 40 clear candidates a row
+    foreach (limits[i]) begin
+      program_row_limit(limits[i]);
+      reg_expect(ADDR_ROW_LIMIT, limits[i], 32'hFFFF_FFFF, "ROW_LIMIT written while idle");
+      if (i == 0)
+        stim.push_stub_frame();
+      stim.features_clear();
+      place_clear_row(0, $urandom_range(36), 40, 250);
+      mark = stim.expected_queue.size();
+      stim.push_frame(1, 6, LIMIT_TEMPLATES);
+      expect_count(mark, limits[i], $sformatf("limit %0d", limits[i]));
+      wait_idle_rows(half_row_ns * 3.0 + 20000.0, $sformatf("row at limit %0d", limits[i]));
+    end
+
+    // Limit 2: the second candidate is suppressed by the first, so the third one is emitted
+    // and the fourth, clear, is the first past the limit
+    program_row_limit(2);
+    stim.features_clear();
+    place(0, 10, 0, 250);
+    place(0, 11, 1, 249);
+    place(0, 40, 0, 248);
+    place(0, 70, 1, 247);
+    place(0, 90, 0, 246);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 6, LIMIT_TEMPLATES);
+    expect_count(mark, 2, "limit 2 with a suppressed candidate");
+
+    // Limit 3: the keep that reaches the limit is followed by a suppressed and then a clear
+    // candidate, and equal scores are ordered by template and then by x
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "limit 2 with a suppressed candidate");
+    program_row_limit(3);
+    stim.features_clear();
+    place(0, 60, 1, 90);
+    place(0, 30, 0, 90);
+    place(0, 100, 0, 90);
+    place(0, 101, 1, 80);
+    place(0, 5, 0, 70);
+    place(0, 50, 1, 60);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 6, LIMIT_TEMPLATES);
+    expect_count(mark, 3, "limit 3 with equal scores");
+
+    // Dense random rows at limits 5 and 1, so that suppression and the limit mix freely
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "limit 3 with equal scores");
+    for (int round = 0; round < 2; round++) begin
+      program_row_limit((round == 0) ? 5 : 1);
+      stim.features_random(6, 80);
+      stim.push_frame(1, 6, LIMIT_TEMPLATES);
+      wait_idle_rows(half_row_ns * 3.0 + 20000.0, "dense row");
+    end
+    quiet_check(1000);
+    check_counters();
+  endtask
+
+  //--------------------------------------------------------------------------------------------
+  // limit_kept: the kept list holds only emitted boxes. A candidate that only a dropped one
+  // overlaps is emitted in the next row, the list is replaced in order of the emitted writes,
+  // the count starts again in each row, and rows without detections send their empty word.
+  //--------------------------------------------------------------------------------------------
+  task automatic test_limit_kept();
+    int mark;
+    int position [20];
+    int order [20];
+    real half_row_ns;
+    half_row_ns = 15.0 * 576.0 * clk_period_ns;
+    limit_watchdog(half_row_ns * 2.0 * 6.0 * 3.0 + 300000.0);
+    program_single_templates(LIMIT_TEMPLATES);
+    configure(1, 14, LIMIT_TEMPLATES);
+    det_ready_percent = 70;
+
+    // Limit 2. Row 0 is emitted up to its limit and drops C at x = 50 and C2 at x = 70.
+    // In row 1, E overlaps B and is suppressed, D and H overlap only the dropped boxes, so D
+    // and F are emitted and G and H are past the limit.
+    program_row_limit(2);
+    stim.push_stub_frame();
+    stim.features_clear();
+    place(0, 10, 0, 200);
+    place(0, 30, 1, 190);
+    place(0, 50, 0, 180);
+    place(0, 70, 1, 170);
+    place(1, 31, 0, 150);
+    place(1, 51, 1, 140);
+    place(1, 90, 0, 130);
+    place(1, 100, 1, 120);
+    place(1, 71, 0, 110);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 7, LIMIT_TEMPLATES);
+    expect_count(mark, 4, "limit 2, two rows");
+    wait_idle_rows(half_row_ns * 2.0 * 3.0 + 20000.0, "limit 2, two rows");
+
+    // Limit 16. Row 0 has 20 clear candidates K0 to K19 in score order at random places, so
+    // K0 to K15 fill the kept list in order and K16 to K19 are dropped. In row 1, P overlaps
+    // K0 and is suppressed, Q overlaps only K16 and is emitted over K0, S overlaps only K0 and
+    // is emitted over K1, U overlaps only K1 and is emitted over K2, and V overlaps K5.
+    program_row_limit(16);
+    stim.features_clear();
+    for (int i = 0; i < 20; i++)
+      order[i] = i;
+    order.shuffle();
+    for (int i = 0; i < 20; i++) begin
+      position[i] = 2 + 5 * order[i];
+      place(0, position[i], i % 2, 250 - i);
+    end
+    place(1, position[0], 1, 220);
+    place(1, position[16], 0, 210);
+    place(1, position[0] + 1, 0, 200);
+    place(1, position[1] - 1, 1, 190);
+    place(1, position[5], 0, 180);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 7, LIMIT_TEMPLATES);
+    expect_count(mark, 19, "limit 16, two rows");
+    wait_idle_rows(half_row_ns * 2.0 * 3.0 + 20000.0, "limit 16, two rows");
+
+    // Limit 1. Frame 1: row 0 without candidates, row 1 with five clear ones. Frame 2: row 0
+    // keeps A, and every candidate of row 1 overlaps A, so row 1 is empty.
+    program_row_limit(1);
+    stim.features_clear();
+    place_clear_row(1, 20, 5, 100);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 7, LIMIT_TEMPLATES);
+    expect_count(mark, 1, "limit 1, empty row 0");
+    stim.features_clear();
+    place(0, 20, 0, 200);
+    place(0, 60, 1, 190);
+    place(0, 100, 0, 180);
+    place(1, 19, 1, 150);
+    place(1, 20, 0, 140);
+    place(1, 21, 1, 130);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 7, LIMIT_TEMPLATES);
+    expect_count(mark, 1, "limit 1, row 1 suppressed");
+    wait_idle_rows(half_row_ns * 2.0 * 2.0 * 3.0 + 20000.0, "limit 1, empty rows");
+
+    // Limit 3: row 0 exactly at its limit without a drop, then row 1 of three clear ones
+    program_row_limit(3);
+    stim.features_clear();
+    place(0, 10, 0, 100);
+    place(0, 40, 1, 110);
+    place(0, 80, 0, 120);
+    place(1, 20, 1, 50);
+    place(1, 60, 0, 40);
+    place(1, 100, 1, 30);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 7, LIMIT_TEMPLATES);
+    expect_count(mark, 6, "limit 3, rows at the limit");
+    wait_idle_rows(half_row_ns * 2.0 * 3.0 + 20000.0, "limit 3, rows at the limit");
+    quiet_check(1000);
+    check_counters();
+  endtask
+
+  //--------------------------------------------------------------------------------------------
+  // limit_frames: the limit in rows of both scales and of frames that follow back to back
+  //--------------------------------------------------------------------------------------------
+  // Rows queued since the mark, and those of them that reach the limit
+  function automatic void count_limited_rows(int mark, int limit, output int rows,
+                                             output int limited);
+    int words;
+    rows = 0;
+    limited = 0;
+    words = 0;
+    for (int i = mark; i < stim.expected_queue.size(); i++) begin
+      if (!stim.expected_queue[i][41])
+        words++;
+      if (stim.expected_queue[i][64]) begin
+        rows++;
+        if (words == limit)
+          limited++;
+        words = 0;
+      end
+    end
+  endfunction
+
+  task automatic test_limit_frames();
+    int limits [3];
+    int zero_percent [3];
+    int mark;
+    int rows;
+    int limited;
+    real row_ns;
+    limits = '{4, 1, 24};
+    zero_percent = '{90, 90, 92};
+    row_ns = 30.0 * 576.0 * clk_period_ns;
+    limit_watchdog(row_ns * 20.0 * 3.0 * 3.0 + 300000.0);
+    program_single_templates(LIMIT_TEMPLATES);
+    configure(1, 12, LIMIT_TEMPLATES);
+    det_ready_percent = 60;
+
+    // Full-scale frame, the half-scale frame of the same picture, then a new full-scale frame,
+    // all queued at once. A full-scale row has about 47 candidates at 90% zero bytes and 38 at
+    // 92%, many of them overlapping, so at limit 24 some rows stay below the limit.
+    foreach (limits[i]) begin
+      program_row_limit(limits[i]);
+      mark = stim.expected_queue.size();
+      stim.features_random(12, zero_percent[i]);
+      stim.push_frame(0, 12, LIMIT_TEMPLATES);
+      stim.push_frame(1, 6, LIMIT_TEMPLATES);
+      stim.features_random(12, zero_percent[i]);
+      stim.push_frame(0, 12, LIMIT_TEMPLATES);
+      count_limited_rows(mark, limits[i], rows, limited);
+      $display("tcd_tb: limit %0d: %0d rows, %0d of them at the limit", limits[i], rows, limited);
+      if (limited == 0)
+        fail($sformatf("limit %0d: no row reaches the limit; the test lost its purpose", limits[i]));
+      wait_idle_rows(row_ns * 16.0 * 3.0 + 20000.0, $sformatf("frames at limit %0d", limits[i]));
+    end
+    quiet_check(1000);
+    check_counters();
+  endtask
+
+  //--------------------------------------------------------------------------------------------
+  // limit_ring: reset value, read-back, refused values and writes refused while busy
+  //--------------------------------------------------------------------------------------------
+  // Each write is read back before the next, so that a later write cannot restore the value.
+  // STATUS is read after them, so every write fell inside the busy time.
+  task automatic refuse_while_busy(int values [4], int limit, string what);
+    foreach (values[i]) begin
+      reg_write(ADDR_ROW_LIMIT, values[i], STATUS_REFUSED);
+      reg_expect(ADDR_ROW_LIMIT, limit, 32'hFFFF_FFFF,
+                 $sformatf("ROW_LIMIT after a write of %0d %s", values[i], what));
+    end
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, {"STATUS after the writes ", what});
+  endtask
+
+  task automatic test_limit_ring();
+    logic [31:0] refused [9];
+    int mark;
+    int rows_before;
+    longint taken;
+    real half_row_ns;
+    half_row_ns = 15.0 * 576.0 * clk_period_ns;
+    limit_watchdog(half_row_ns * 6.0 * 3.0 + 300000.0);
+
+    // Reset value and every legal value
+    reg_expect(ADDR_ROW_LIMIT, RESET_ROW_LIMIT, 32'hFFFF_FFFF, "ROW_LIMIT after reset");
+    for (int limit = 1; limit <= 32; limit++) begin
+      reg_write(ADDR_ROW_LIMIT, limit);
+      reg_expect(ADDR_ROW_LIMIT, limit, 32'hFFFF_FFFF, $sformatf("ROW_LIMIT %0d", limit));
+    end
+
+    // Values outside 1 to 32 in the field are refused, whatever the bits above it hold
+    program_row_limit(5);
+    refused = '{32'd0, 32'd33, 32'd34, 32'd48, 32'd63, 32'h40, 32'hFFFF_FFC0, 32'h0000_0161,
+                32'hFFFF_FFFF};
+    foreach (refused[i]) begin
+      reg_write(ADDR_ROW_LIMIT, refused[i], STATUS_REFUSED);
+      reg_expect(ADDR_ROW_LIMIT, 5, 32'hFFFF_FFFF, $sformatf("ROW_LIMIT after a write of %h",
+                                                           refused[i]));
+    end
+
+    // Bits above the field are ignored
+    reg_write(ADDR_ROW_LIMIT, 32'hFFFF_FFC7);
+    reg_expect(ADDR_ROW_LIMIT, 7, 32'hFFFF_FFFF, "ROW_LIMIT after a write of ffffffc7");
+    reg_write(ADDR_ROW_LIMIT, 32'h8000_0060);
+    reg_expect(ADDR_ROW_LIMIT, 32, 32'hFFFF_FFFF, "ROW_LIMIT after a write of 80000060");
+    reg_write(ADDR_ROW_LIMIT, 32'h0000_0041);
+    reg_expect(ADDR_ROW_LIMIT, 1, 32'hFFFF_FFFF, "ROW_LIMIT after a write of 00000041");
+
+    // Busy with only a frame start in: every write refused, reads served
+    program_single_templates(LIMIT_TEMPLATES);
+    configure(1, 12, LIMIT_TEMPLATES);
+    program_row_limit(3);
+    stim.push_stub_frame();
+    wait_features_taken(10000.0);
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS with a frame open");
+    refuse_while_busy('{9, 3, 0, 33}, 3, "with a frame open");
+
+    // Busy while a row is computed and then held at the detection port
+    det_stall = 1'b1;
+    rows_before = rows_done;
+    taken = template_beats_taken;
+    stim.features_clear();
+    place_clear_row(0, 10, 40, 250);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 6, LIMIT_TEMPLATES);
+    expect_count(mark, 3, "row computed at limit 3");
+    wait (template_beats_taken > taken);
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS while the row is computed");
+    refuse_while_busy('{32, 1, 16, 2}, 3, "while the row is computed");
+    wait_features_taken(half_row_ns * 2.0);
+    #(half_row_ns * 1.5);
+    if (rows_done != rows_before)
+      fail("a row left the detection port while det_tready was low");
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS with the row held at the port");
+    refuse_while_busy('{20, 2, 64, 3}, 3, "with the row held at the port");
+    det_stall = 1'b0;
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "row at limit 3 after refused writes");
+
+    // Accepted once idle, and used by the next row
+    program_row_limit(20);
+    reg_expect(ADDR_ROW_LIMIT, 20, 32'hFFFF_FFFF, "ROW_LIMIT written after the row");
+    stim.features_clear();
+    place_clear_row(0, 10, 40, 250);
+    mark = stim.expected_queue.size();
+    stim.push_frame(1, 6, LIMIT_TEMPLATES);
+    expect_count(mark, 20, "row at limit 20");
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "row at limit 20");
+    quiet_check(1000);
+    check_counters();
+  endtask
+
+  //--------------------------------------------------------------------------------------------
+  // limit_resets: each reset alone in mid-traffic with a limit set, an access in the first
+  // cycle after each reset, and each reset in every cycle of a ROW_LIMIT write
+  //--------------------------------------------------------------------------------------------
+  // Read of ROW_LIMIT in the first ring_clk cycle after the core reset. Status 1 is allowed
+  // until the release has crossed into ring_clk, then the register must read 32.
+  task automatic first_limit_read_after_core_reset(string what);
+    logic [31:0] read_data;
+    int status;
+    int tries;
+    ring_access(1'b0, ADDR_ROW_LIMIT, 32'h0, read_data, status, 1'b1);
+    tries = 0;
+    while (status == STATUS_IN_RESET && tries < 10) begin
+      tries++;
+      ring_access(1'b0, ADDR_ROW_LIMIT, 32'h0, read_data, status);
+    end
+    if (status != STATUS_OK)
+      fail($sformatf("%s: ROW_LIMIT read status %0d", what, status));
+    else if (read_data !== RESET_ROW_LIMIT)
+      fail($sformatf("%s: ROW_LIMIT reads %h, expected %h", what, read_data, RESET_ROW_LIMIT));
+    $display("tcd_tb: %s: first ROW_LIMIT read answered after %0d status-1 retries", what, tries);
+  endtask
+
+  task automatic restart_limit_traffic();
+    program_single_templates(LIMIT_TEMPLATES);
+    configure(1, 12, LIMIT_TEMPLATES);
+  endtask
+
+  // Half-scale frames of one row each with 40 clear candidates
+  task automatic push_clear_frames(int frames, int expected);
+    int mark;
+    for (int f = 0; f < frames; f++) begin
+      stim.features_clear();
+      place_clear_row(0, $urandom_range(36), 40, 250);
+      mark = stim.expected_queue.size();
+      stim.push_frame(1, 6, LIMIT_TEMPLATES);
+      expect_count(mark, expected, $sformatf("clear row at limit %0d", expected));
+    end
+  endtask
+
+  task automatic test_limit_resets();
+    logic [31:0] read_data;
+    int status;
+    int latency;
+    int limit_now;
+    int limit_new;
+    int landed;
+    int rows_before;
+    real half_row_ns;
+    half_row_ns = 15.0 * 576.0 * clk_period_ns;
+    limit_watchdog(half_row_ns * 16.0 * 3.0 + 400000.0);
+    det_ready_percent = 70;
+
+    // Core reset in each ring_clk cycle of a ROW_LIMIT write: 32 afterwards
+    reg_write(ADDR_ROW_LIMIT, 7);
+    latency = ring_latency;
+    for (int k = 0; k <= latency + 4; k++) begin
+      fork
+        begin
+          ring_access(1'b1, ADDR_ROW_LIMIT, 1 + k, read_data, status);
+          if (status != STATUS_OK && status != STATUS_IN_RESET)
+            fail($sformatf("core reset at ring cycle %0d: ROW_LIMIT write status %0d", k, status));
+        end
+        begin
+          repeat (k) @(posedge ring_clk);
+          core_reset(core_reset_ns());
+        end
+      join
+      settle_after_core_reset();
+      repeat (20) @(posedge ring_clk);
+      reg_expect(ADDR_ROW_LIMIT, RESET_ROW_LIMIT, 32'hFFFF_FFFF,
+                 $sformatf("ROW_LIMIT after core reset at ring cycle %0d", k));
+    end
+
+    // Ring reset in each ring_clk cycle of a ROW_LIMIT write: the old or the new value
+    limit_now = RESET_ROW_LIMIT;
+    landed = 0;
+    for (int k = 0; k <= latency + 4; k++) begin
+      limit_new = 10 + k;
+      fork
+        ring_access(1'b1, ADDR_ROW_LIMIT, limit_new, read_data, status);
+        begin
+          repeat (k) @(posedge ring_clk);
+          ring_reset(ring_reset_ns());
+        end
+      join
+      ring_access(1'b0, ADDR_ROW_LIMIT, 32'h0, read_data, status, 1'b1);
+      if (status != STATUS_OK)
+        fail($sformatf("ROW_LIMIT read in the first cycle after the quiet time: status %0d", status));
+      else if (read_data !== limit_now && read_data !== limit_new)
+        fail($sformatf("ring reset at ring cycle %0d: ROW_LIMIT %h, neither %0d nor %0d", k,
+                       read_data, limit_now, limit_new));
+      else begin
+        if (read_data == limit_new)
+          landed++;
+        limit_now = int'(read_data);
+      end
+    end
+    $display("tcd_tb: ring reset in ring cycles 0 to %0d of a ROW_LIMIT write: %0d landed",
+             latency + 4, landed);
+    stim.model.set_row_limit(limit_now);
+
+    // The value read back is the one that the rows use
+    restart_limit_traffic();
+    stim.push_stub_frame();
+    push_clear_frames(1, limit_now);
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "row after the ring resets");
+
+    // Core reset alone in mid-traffic at limit 3, with ROW_LIMIT accessed while it is held
+    program_row_limit(3);
+    push_clear_frames(3, 3);
+    rows_before = rows_done;
+    while (rows_done < rows_before + 1)
+      #(16.0 * clk_period_ns);
+    random_offset();
+    rst_n = 1'b0;
+    detection_discard = 1'b1;
+    flush_streams();
+    repeat (2) @(posedge ring_clk);
+    ring_access(1'b0, ADDR_ROW_LIMIT, 32'h0, read_data, status);
+    if (status != STATUS_IN_RESET)
+      fail($sformatf("ROW_LIMIT read during core reset: status %0d, expected 1", status));
+    ring_access(1'b1, ADDR_ROW_LIMIT, 32'd9, read_data, status);
+    if (status != STATUS_IN_RESET)
+      fail($sformatf("ROW_LIMIT write during core reset: status %0d, expected 1", status));
+    #(core_reset_ns());
+    @(posedge clk);
+    #(drive_delay_ns);
+    rst_n = 1'b1;
+    first_limit_read_after_core_reset("core reset alone in mid-traffic");
+    stim.model.reset();
+    stim.expected_feat_errors = 0;
+    stim.expected_tmpl_errors = 0;
+    stim.expected_drops = 0;
+    settle_after_core_reset();
+    check_reset_values();
+
+    // Rows after the core reset run at 32, then at a newly written limit
+    restart_limit_traffic();
+    stim.push_stub_frame();
+    push_clear_frames(1, 32);
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "row at 32 after the core reset");
+    program_row_limit(2);
+    push_clear_frames(1, 2);
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "row at limit 2 after the core reset");
+
+    // Ring reset alone in mid-traffic at limit 6, during a ROW_LIMIT read
+    program_row_limit(6);
+    push_clear_frames(3, 6);
+    rows_before = rows_done;
+    while (rows_done < rows_before + 1)
+      #(16.0 * clk_period_ns);
+    fork
+      ring_access(1'b0, ADDR_ROW_LIMIT, 32'h0, read_data, status);
+      begin
+        repeat (2) @(posedge ring_clk);
+        ring_reset(ring_reset_ns());
+      end
+    join
+    ring_access(1'b0, ADDR_ROW_LIMIT, 32'h0, read_data, status, 1'b1);
+    if (status != STATUS_OK || read_data !== 32'd6)
+      fail($sformatf("ROW_LIMIT in the first cycle after the ring reset: status %0d data %h",
+                     status, read_data));
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS after the ring reset in mid-traffic");
+    reg_write(ADDR_ROW_LIMIT, 12, STATUS_REFUSED);
+    reg_expect(ADDR_ROW_LIMIT, 6, 32'hFFFF_FFFF, "ROW_LIMIT after a refused write");
+    wait_idle_rows(half_row_ns * 3.0 * 3.0 + 20000.0, "rows at limit 6 across the ring reset");
+
+    // Both resets together in mid-traffic at limit 9
+    program_row_limit(9);
+    push_clear_frames(3, 9);
+    rows_before = rows_done;
+    while (rows_done < rows_before + 1)
+      #(16.0 * clk_period_ns);
+    fork
+      core_reset(core_reset_ns());
+      ring_reset(ring_reset_ns());
+      begin
+        #(3.0);
+        flush_streams();
+      end
+    join
+    first_limit_read_after_core_reset("both resets in mid-traffic");
+    stim.model.reset();
+    stim.expected_feat_errors = 0;
+    stim.expected_tmpl_errors = 0;
+    stim.expected_drops = 0;
+    settle_after_core_reset();
+    restart_limit_traffic();
+    stim.push_stub_frame();
+    push_clear_frames(1, 32);
+    wait_idle_rows(half_row_ns * 3.0 + 20000.0, "row at 32 after both resets");
+    quiet_check(1000);
+    check_counters();
+  endtask
+
+  task automatic test_row_limit();
+    real half_row_ns;
+    half_row_ns = 15.0 * 576.0 * clk_period_ns;
+    start_watchdog(half_row_ns * 150.0 * 3.0 + 2000000.0);
+    limit_chain = 1'b1;
+    test_limit_ring();
+    test_limit_values();
+    test_limit_kept();
+    test_limit_frames();
+    test_limit_resets();
+  endtask
+
+  //--------------------------------------------------------------------------------------------
   // Run
   //--------------------------------------------------------------------------------------------
   bit started = 1'b0;
@@ -1959,7 +2547,9 @@
     ring_trace = $test$plusargs("ring_trace");
     startup();
     started = 1'b1;
-    if (!(test_name inside {"workload", "idle", "random", "resets", "ring", "suppress", "templates", "frames", "score", "stall", "config", "queue"})) begin
+    if (!(test_name inside {"workload", "idle", "random", "resets", "ring", "suppress", "templates", "frames", "score", "stall", "config", "queue",
+                            "limit_values", "limit_kept", "limit_frames", "limit_ring",
+                            "limit_resets", "row_limit"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2061,5 +2651,53 @@
       finish_run();
     end
   end
+
+  initial begin : run_limit_values
+    wait (started);
+    if (test_name == "limit_values") begin
+      test_limit_values();
+      finish_run();
+    end
+  end
+
+  initial begin : run_limit_kept
+    wait (started);
+    if (test_name == "limit_kept") begin
+      test_limit_kept();
+      finish_run();
+    end
+  end
+
+  initial begin : run_limit_frames
+    wait (started);
+    if (test_name == "limit_frames") begin
+      test_limit_frames();
+      finish_run();
+    end
+  end
+
+  initial begin : run_limit_ring
+    wait (started);
+    if (test_name == "limit_ring") begin
+      test_limit_ring();
+      finish_run();
+    end
+  end
+
+  initial begin : run_limit_resets
+    wait (started);
+    if (test_name == "limit_resets") begin
+      test_limit_resets();
+      finish_run();
+    end
+  end
+
+  initial begin : run_row_limit
+    wait (started);
+    if (test_name == "row_limit") begin
+      test_row_limit();
+      finish_run();
+    end
+  end
 
 endmodule
