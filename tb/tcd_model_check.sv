// Self-test of the reference model against hand-worked cases.
module tcd_model_check;
  import tcd_model_pkg::*;

  int failures = 0;
  int checks = 0;

  // Comparisons
  function automatic void check_int(string name, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("MISMATCH %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_dets(string name, logic [63:0] got[$], logic [63:0] expected[$]);
    checks++;
    if (got.size() != expected.size()) begin
      failures++;
      $display("MISMATCH %s: %0d words, expected %0d", name, got.size(), expected.size());
      foreach (got[i])
        $display("  got %h", got[i]);
      return;
    end
    foreach (got[i])
      if (got[i] !== expected[i]) begin
        failures++;
        $display("MISMATCH %s: word %0d is %h, expected %h", name, i, got[i], expected[i]);
        return;
      end
  endfunction

  // Frame and template set-up
  function automatic void clear_rows(tcd_model model, int first, int last);
    for (int row = first; row <= last; row++)
      for (int x = 0; x < 240; x++)
        for (int c = 0; c < 16; c++)
          model.set_feature(row, x, c, 0);
  endfunction

  function automatic void clear_template(tcd_model model, int t);
    for (int e = 0; e < 576; e++)
      model.set_weight(t, e, 0);
  endfunction

  // Template t reads channel t of the top-left cell only, so its score is that feature.
  function automatic void marker_templates(tcd_model model, int count, int threshold);
    for (int t = 0; t < count; t++) begin
      clear_template(model, t);
      model.set_weight(t, t % 16, 1);
      model.set_param(t, 0, 0, threshold);
    end
  endfunction

  // Score rounding and saturation
  task automatic check_score();
    check_int("score -3 shift 1", tcd_score(-3, 0, 1), -1);
    check_int("score 3 shift 1", tcd_score(3, 0, 1), 2);
    check_int("score -1 shift 1", tcd_score(-1, 0, 1), 0);
    check_int("score -2 shift 1", tcd_score(-2, 0, 1), -1);
    check_int("score 6 shift 2", tcd_score(6, 0, 2), 2);
    check_int("score -6 shift 2", tcd_score(-6, 0, 2), -1);
    check_int("score -7 shift 2", tcd_score(-7, 0, 2), -2);
    check_int("score bias only", tcd_score(0, -3, 1), -1);
    check_int("score 100 bias 28 shift 7", tcd_score(100, 28, 7), 1);
    check_int("score shift 0", tcd_score(5, 0, 0), 5);
    check_int("score rounds to saturation", tcd_score(65535, 0, 1), 32767);
    check_int("score rounds to minimum", tcd_score(-65537, 0, 1), -32768);
    check_int("score rounds below minimum", tcd_score(-65539, 0, 1), -32768);
    check_int("score highest shift 0", tcd_score(18653760, 33554431, 0), 32767);
    check_int("score highest shift 15", tcd_score(18653760, 33554431, 15), 1593);
    check_int("score lowest shift 0", tcd_score(-18800640, -33554432, 0), -32768);
    check_int("score lowest shift 15", tcd_score(-18800640, -33554432, 15), -1598);
  endtask

  // Extreme sum and bias
  task automatic check_extreme_row(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    for (int row = 3; row <= 8; row++)
      for (int x = 0; x < 240; x++)
        for (int c = 0; c < 16; c++)
          model.set_feature(row, x, c, 255);
    for (int e = 0; e < 576; e++)
      model.set_weight(0, e, -128);
    model.set_param(0, -33554432, 0, -32768);
    model.compute_row(3, 0, 1, 1, dets, dropped);
    for (int x = 0; x < 32; x += 2)
      expected.push_back(tcd_det_word(-32768, 0, x, 3, 0, 1'b0));
    check_dets("extreme sum saturates low", dets, expected);
    check_int("extreme sum drops", dropped, 0);

    model.reset();
    model.set_param(0, -33554432, 0, -32767);
    model.compute_row(3, 0, 1, 1, dets, dropped);
    expected = '{tcd_det_word(0, 0, 0, 3, 0, 1'b1)};
    check_dets("extreme sum under threshold", dets, expected);
    clear_rows(model, 3, 8);
  endtask

  // Overlap rule and reduced form
  task automatic check_overlap(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] kept[$];
    logic [63:0] empty[$];
    int dropped;
    bit reduced;

    for (int dy = -8; dy <= 8; dy++)
      for (int dx = -8; dx <= 8; dx++) begin
        reduced = (dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1);
        check_int($sformatf("overlap rule dx %0d dy %0d", dx, dy),
                  int'(tcd_boxes_overlap(50, 20, 50 + dx, 20 + dy)), int'(reduced));
      end

    for (int dy = -8; dy <= 8; dy++)
      for (int dx = -8; dx <= 8; dx++) begin
        model.reset();
        marker_templates(model, 1, 1);
        clear_rows(model, 20 + dy, 20 + dy);
        clear_rows(model, 20, 20);
        model.set_feature(20, 50, 0, 100);
        model.compute_row(20, 1, 1, 1, dets, dropped);
        model.set_feature(20, 50, 0, 0);
        model.set_feature(20 + dy, 50 + dx, 0, 100);
        model.compute_row(20 + dy, 1, 1, 1, dets, dropped);
        model.set_feature(20 + dy, 50 + dx, 0, 0);
        reduced = (dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1);
        kept = '{tcd_det_word(100, 0, 50 + dx, 20 + dy, 1, 1'b0)};
        empty = '{tcd_det_word(0, 0, 0, 20 + dy, 1, 1'b1)};
        check_dets($sformatf("overlap row dx %0d dy %0d", dx, dy), dets, reduced ? empty : kept);
        check_int($sformatf("overlap row dx %0d dy %0d drops", dx, dy), dropped, 0);
      end
  endtask

  // Element order inside a template
  task automatic check_element_order(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    clear_rows(model, 10, 15);
    clear_template(model, 0);
    model.set_weight(0, (2 * 6 + 3) * 16 + 5, 1);
    model.set_param(0, 0, 0, 1);
    model.set_feature(12, 53, 5, 77);
    model.compute_row(10, 0, 1, 1, dets, dropped);
    expected = '{tcd_det_word(77, 0, 50, 10, 0, 1'b0)};
    check_dets("element order", dets, expected);
    check_int("element order drops", dropped, 0);
    model.set_feature(12, 53, 5, 0);
  endtask

  // Tie order
  task automatic check_ties(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    clear_rows(model, 7, 7);
    marker_templates(model, 3, 1);
    model.set_feature(7, 10, 1, 50);
    model.set_feature(7, 30, 0, 50);
    model.set_feature(7, 20, 2, 60);
    model.set_feature(7, 50, 0, 40);
    model.set_feature(7, 40, 0, 40);
    model.set_feature(7, 70, 2, 45);
    model.set_feature(7, 70, 1, 45);
    model.compute_row(7, 1, 3, 1, dets, dropped);
    expected = '{tcd_det_word(60, 2, 20, 7, 1, 1'b0),
                 tcd_det_word(50, 0, 30, 7, 1, 1'b0),
                 tcd_det_word(50, 1, 10, 7, 1, 1'b0),
                 tcd_det_word(45, 1, 70, 7, 1, 1'b0),
                 tcd_det_word(40, 0, 40, 7, 1, 1'b0),
                 tcd_det_word(40, 0, 50, 7, 1, 1'b0)};
    check_dets("tie order", dets, expected);
    check_int("tie order drops", dropped, 0);
    clear_rows(model, 7, 7);
  endtask

  // Top 32
  task automatic check_top(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    clear_rows(model, 9, 9);
    marker_templates(model, 1, 1);
    for (int i = 0; i < 40; i++)
      model.set_feature(9, 4 * i, 0, 100 + (7 * i) % 40);
    model.compute_row(9, 0, 1, 1, dets, dropped);
    for (int score = 139; score >= 108; score--)
      expected.push_back(tcd_det_word(score, 0, 4 * ((23 * (score - 100)) % 40), 9, 0, 1'b0));
    check_dets("top 32", dets, expected);
    check_int("top 32 drops", dropped, 0);
    clear_rows(model, 9, 9);
  endtask

  // Candidate cap in pass order
  task automatic check_cap(tcd_model model, tcd_model small_model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    clear_rows(model, 12, 12);
    marker_templates(model, 4, 0);
    for (int x = 0; x < 240; x++)
      for (int t = 0; t < 4; t++)
        model.set_feature(12, x, t, x);
    model.compute_row(12, 0, 3, 1, dets, dropped);
    expected = '{tcd_det_word(87, 0, 87, 12, 0, 1'b0),
                 tcd_det_word(85, 0, 85, 12, 0, 1'b0),
                 tcd_det_word(83, 0, 83, 12, 0, 1'b0),
                 tcd_det_word(79, 0, 79, 12, 0, 1'b0),
                 tcd_det_word(77, 0, 77, 12, 0, 1'b0),
                 tcd_det_word(75, 0, 75, 12, 0, 1'b0)};
    check_dets("cap full scale", dets, expected);
    check_int("cap full scale drops", dropped, 449);

    model.reset();
    marker_templates(model, 4, 0);
    model.compute_row(12, 1, 4, 1, dets, dropped);
    expected = '{tcd_det_word(63, 0, 63, 12, 1, 1'b0),
                 tcd_det_word(61, 0, 61, 12, 1, 1'b0),
                 tcd_det_word(59, 0, 59, 12, 1, 1'b0),
                 tcd_det_word(57, 0, 57, 12, 1, 1'b0)};
    check_dets("cap half scale", dets, expected);
    check_int("cap half scale drops", dropped, 204);
    clear_rows(model, 12, 12);

    // Group 1 scores higher, but the cap is reached inside group 0.
    clear_rows(small_model, 12, 12);
    marker_templates(small_model, 6, 0);
    for (int x = 0; x < 240; x++)
      for (int t = 0; t < 6; t++)
        small_model.set_feature(12, x, t, (t < 3) ? x : x + 10);
    small_model.compute_row(12, 0, 6, 2, dets, dropped);
    expected = '{tcd_det_word(87, 0, 87, 12, 0, 1'b0),
                 tcd_det_word(85, 0, 85, 12, 0, 1'b0),
                 tcd_det_word(83, 0, 83, 12, 0, 1'b0),
                 tcd_det_word(79, 0, 79, 12, 0, 1'b0),
                 tcd_det_word(77, 0, 77, 12, 0, 1'b0),
                 tcd_det_word(75, 0, 75, 12, 0, 1'b0)};
    check_dets("cap group order", dets, expected);
    check_int("cap group order drops", dropped, 1154);
  endtask

  // Groups done and template count
  task automatic check_groups(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    clear_rows(model, 25, 25);
    marker_templates(model, 16, 1);
    model.set_feature(25, 30, 3, 90);
    model.set_feature(25, 60, 11, 120);
    model.compute_row(25, 0, 16, 2, dets, dropped);
    expected = '{tcd_det_word(120, 11, 60, 25, 0, 1'b0),
                 tcd_det_word(90, 3, 30, 25, 0, 1'b0)};
    check_dets("groups all done", dets, expected);

    model.compute_row(26, 0, 16, 1, dets, dropped);
    expected = '{tcd_det_word(0, 0, 0, 26, 0, 1'b1)};
    check_dets("groups other row", dets, expected);

    model.reset();
    marker_templates(model, 16, 1);
    model.compute_row(25, 0, 16, 1, dets, dropped);
    expected = '{tcd_det_word(90, 3, 30, 25, 0, 1'b0)};
    check_dets("groups one done", dets, expected);

    model.reset();
    marker_templates(model, 16, 1);
    model.compute_row(25, 0, 16, 0, dets, dropped);
    expected = '{tcd_det_word(0, 0, 0, 25, 0, 1'b1)};
    check_dets("groups none done", dets, expected);

    model.reset();
    marker_templates(model, 16, 1);
    model.compute_row(25, 0, 12, 2, dets, dropped);
    expected = '{tcd_det_word(120, 11, 60, 25, 0, 1'b0),
                 tcd_det_word(90, 3, 30, 25, 0, 1'b0)};
    check_dets("count includes last", dets, expected);

    model.reset();
    marker_templates(model, 16, 1);
    model.compute_row(25, 0, 11, 2, dets, dropped);
    expected = '{tcd_det_word(90, 3, 30, 25, 0, 1'b0)};
    check_dets("count masks last", dets, expected);
    check_int("count masks last drops", dropped, 0);
    clear_rows(model, 25, 25);
  endtask

  // Overlap with an evicted entry
  task automatic check_eviction(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    clear_rows(model, 30, 31);
    marker_templates(model, 1, 1);
    for (int i = 0; i < 16; i++)
      model.set_feature(30, 8 * i, 0, 200 - i);
    model.compute_row(30, 0, 1, 1, dets, dropped);
    for (int i = 0; i < 16; i++)
      expected.push_back(tcd_det_word(200 - i, 0, 8 * i, 30, 0, 1'b0));
    check_dets("eviction fill", dets, expected);

    model.set_feature(31, 200, 0, 150);
    model.set_feature(31, 1, 0, 100);
    model.set_feature(31, 17, 0, 90);
    model.set_feature(31, 201, 0, 80);
    model.compute_row(31, 0, 1, 1, dets, dropped);
    expected = '{tcd_det_word(150, 0, 200, 31, 0, 1'b0),
                 tcd_det_word(100, 0, 1, 31, 0, 1'b0)};
    check_dets("eviction keeps", dets, expected);
    check_int("eviction keeps drops", dropped, 0);

    // Row 0 clears the list
    clear_rows(model, 0, 0);
    model.set_feature(0, 1, 0, 100);
    model.compute_row(0, 0, 1, 1, dets, dropped);
    expected = '{tcd_det_word(100, 0, 1, 0, 0, 1'b0)};
    check_dets("row 0 keeps", dets, expected);
    model.compute_row(1, 0, 1, 1, dets, dropped);
    expected = '{tcd_det_word(0, 0, 0, 1, 0, 1'b1)};
    check_dets("row 1 after row 0", dets, expected);
    model.compute_row(0, 0, 1, 1, dets, dropped);
    expected = '{tcd_det_word(100, 0, 1, 0, 0, 1'b0)};
    check_dets("row 0 clears", dets, expected);
    clear_rows(model, 0, 1);
    clear_rows(model, 30, 31);
  endtask

  // Row without detections
  task automatic check_empty_row(tcd_model model);
    logic [63:0] dets[$];
    logic [63:0] expected[$];
    int dropped;

    model.reset();
    clear_rows(model, 5, 10);
    marker_templates(model, 1, 32767);
    model.compute_row(5, 1, 1, 1, dets, dropped);
    expected = '{64'h0000_0305_0000_0000};
    check_dets("empty row word", dets, expected);
    check_int("empty row drops", dropped, 0);
  endtask

  // Random rows against direct sums
  task automatic check_random(tcd_model model, int y, int scale, int count);
    logic [63:0] dets[$];
    int dropped;
    int positions;
    int feature [6][240][16];
    int weight [128][576];
    int score [128][235];
    int best_score;
    int best_tid;
    int best_x;
    int candidates;
    logic [63:0] best;
    string name;

    name = $sformatf("random scale %0d count %0d", scale, count);
    positions = (scale != 0) ? 115 : 235;
    model.reset();
    for (int dy = 0; dy < 6; dy++)
      for (int x = 0; x < 240; x++)
        for (int c = 0; c < 16; c++) begin
          feature[dy][x][c] = $urandom_range(255);
          model.set_feature(y + dy, x, c, feature[dy][x][c]);
        end
    for (int t = 0; t < count; t++) begin
      for (int e = 0; e < 576; e++) begin
        weight[t][e] = int'($urandom_range(255)) - 128;
        model.set_weight(t, e, weight[t][e]);
      end
    end

    // Each template's best score becomes its threshold, so the row stays under the cap.
    candidates = 0;
    best_score = 0;
    best_tid = -1;
    best_x = 0;
    for (int t = 0; t < count; t++) begin
      int bias;
      int shift;
      int threshold;
      bias = int'($urandom_range(2097151)) - 1048576;
      shift = 8 + t % 5;
      threshold = -32768;
      for (int x = 0; x < positions; x++) begin
        int sum;
        sum = 0;
        for (int dy = 0; dy < 6; dy++)
          for (int dx = 0; dx < 6; dx++)
            for (int c = 0; c < 16; c++)
              sum += feature[dy][x + dx][c] * weight[t][(dy * 6 + dx) * 16 + c];
        score[t][x] = tcd_score(longint'(sum), bias, shift);
        if (score[t][x] > threshold)
          threshold = score[t][x];
      end
      model.set_param(t, bias, shift, threshold);
      for (int x = 0; x < positions; x++)
        if (score[t][x] == threshold) begin
          candidates++;
          if (best_tid < 0 || score[t][x] > best_score) begin
            best_score = score[t][x];
            best_tid = t;
            best_x = x;
          end
        end
    end

    model.compute_row(y, scale, count, (count + 7) / 8, dets, dropped);
    check_int({name, " drops"}, dropped, (candidates > 256) ? candidates - 256 : 0);
    best = tcd_det_word(best_score, best_tid, best_x, y, scale, 1'b0);
    checks++;
    if (dets.size() == 0 || dets[0] !== best) begin
      failures++;
      $display("MISMATCH %s: first word %h, expected %h", name, dets[0], best);
    end
    foreach (dets[i]) begin
      int tid;
      int x;
      tid = int'(dets[i][23:16]);
      x = int'(dets[i][31:24]);
      checks++;
      if (tid >= count || x >= positions) begin
        failures++;
        $display("MISMATCH %s: word %0d is %h, outside the row", name, i, dets[i]);
      end
      else
        check_int($sformatf("%s word %0d", name, i), int'($signed(dets[i][15:0])), score[tid][x]);
    end
    clear_rows(model, y, y + 5);
  endtask

  initial begin
    tcd_model model;
    tcd_model small_model;

    model = new(8);
    small_model = new(3);

    check_score();
    check_extreme_row(model);
    check_overlap(model);
    check_element_order(model);
    check_ties(model);
    check_top(model);
    check_cap(model, small_model);
    check_groups(model);
    check_eviction(model);
    check_empty_row(model);
    check_random(model, 40, 1, 13);
    check_random(model, 60, 0, 128);

    if (failures == 0)
      $display("MODEL PASS (%0d checks)", checks);
    else
      $error("MODEL FAIL: %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
