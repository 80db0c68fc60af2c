// Bit-exact reference model of the detector, run by the testbench beside the design.
// It holds one frame of features, the templates and the parameter table, and computes one
// output row at a time from exact sums through scoring, the candidate cap, the top 32 and
// suppression. The kept list lives across rows. Overlap is evaluated as box areas and the
// entry to replace is found by age, so the model shares none of the design's reduced forms.
package tcd_model_pkg;

  localparam int MAX_ROWS       = 9;
  localparam int MAX_TEMPLATES  = 16 * MAX_ROWS;
  localparam int ELEMENTS       = 576;
  localparam int CHANNELS       = 16;
  localparam int BOX            = 6;
  localparam int FULL_WIDTH     = 240;
  localparam int HALF_WIDTH     = 120;
  localparam int FEATURE_ROWS   = 256;
  localparam int ROW_STRIDE     = FULL_WIDTH * CHANNELS;
  localparam int CANDIDATE_CAP  = 256;
  localparam int TOP_COUNT      = 32;
  localparam int KEPT_ENTRIES   = 16;

  typedef struct {
    int score;
    int tid;
    int x;
  } candidate_t;

  // Detection word
  function automatic logic [63:0] tcd_det_word(int score, int tid, int x, int y, int scale,
                                               bit empty);
    logic [63:0] word;
    word = (64'(y) & 64'hff) << 32;
    word |= (64'(scale) & 64'h1) << 40;
    if (empty)
      word |= 64'h1 << 41;
    else begin
      word |= 64'(score) & 64'hffff;
      word |= (64'(tid) & 64'hff) << 16;
      word |= (64'(x) & 64'hff) << 24;
    end
    return word;
  endfunction

  // Bias, rounded shift and saturation
  function automatic int tcd_score(longint sum, int bias, int shift);
    longint value;
    value = sum + longint'(bias);
    if (shift > 0) begin
      value = value + (longint'(1) << (shift - 1));
      value = value >>> shift;
    end
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return int'(value);
  endfunction

  // Overlap of two 6x6 boxes
  function automatic bit tcd_boxes_overlap(int x1, int y1, int x2, int y2);
    int width;
    int height;
    int intersection;
    width = BOX - ((x1 > x2) ? x1 - x2 : x2 - x1);
    height = BOX - ((y1 > y2) ? y1 - y2 : y2 - y1);
    if (width < 0)
      width = 0;
    if (height < 0)
      height = 0;
    intersection = width * height;
    return 3 * intersection > BOX * BOX + BOX * BOX;
  endfunction

  // verilator lint_off DECLFILENAME
  class tcd_model;
  // verilator lint_on DECLFILENAME

    int template_rows;

    // Frame and templates
    int feature [FEATURE_ROWS * ROW_STRIDE];
    int weight [MAX_TEMPLATES * ELEMENTS];

    // Parameter table
    int bias_table [MAX_TEMPLATES];
    int shift_table [MAX_TEMPLATES];
    int threshold_table [MAX_TEMPLATES];

    // Kept list
    bit kept_valid [KEPT_ENTRIES];
    int kept_x [KEPT_ENTRIES];
    int kept_y [KEPT_ENTRIES];
    longint kept_age [KEPT_ENTRIES];
    longint write_count;

    // Row scratch
    int score_table [MAX_TEMPLATES * FULL_WIDTH];
    int patch [ELEMENTS];
    candidate_t candidate_list [CANDIDATE_CAP];
    bit candidate_taken [CANDIDATE_CAP];

    function new(int rows);
      if (rows < 2 || rows > MAX_ROWS)
        $fatal(1, "tcd_model: rows %0d outside 2..%0d", rows, MAX_ROWS);
      template_rows = rows;
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < MAX_TEMPLATES; t++) begin
        bias_table[t] = 0;
        shift_table[t] = 0;
        threshold_table[t] = 0;
      end
      clear_kept();
    endfunction

    // Register field widths
    function void set_param(int t, int bias, int shift, int threshold);
      check_template(t);
      bias_table[t] = (bias << 6) >>> 6;
      shift_table[t] = shift & 15;
      threshold_table[t] = (threshold << 16) >>> 16;
    endfunction

    function void set_weight(int t, int e, int w);
      check_template(t);
      if (e < 0 || e >= ELEMENTS)
        $fatal(1, "tcd_model: element %0d outside 0..%0d", e, ELEMENTS - 1);
      weight[t * ELEMENTS + e] = (w << 24) >>> 24;
    endfunction

    function void set_feature(int row, int x, int c, int v);
      if (row < 0 || row >= FEATURE_ROWS || x < 0 || x >= FULL_WIDTH || c < 0 || c >= CHANNELS)
        $fatal(1, "tcd_model: feature (%0d, %0d, %0d) outside the frame", row, x, c);
      feature[row * ROW_STRIDE + x * CHANNELS + c] = v & 255;
    endfunction

    function void compute_row(input int y, input int scale, input int count, input int groups_done,
                              output logic [63:0] dets[$], output int dropped);
      int width;
      int positions;
      int blocks;
      int groups;
      int computed;
      int candidates;
      int order [TOP_COUNT];
      int order_count;

      if (count < 1 || count > 16 * template_rows)
        $fatal(1, "tcd_model: template count %0d outside 1..%0d", count, 16 * template_rows);
      width = scale[0] ? HALF_WIDTH : FULL_WIDTH;
      positions = width - BOX + 1;
      blocks = width / 8;
      groups = (count + template_rows - 1) / template_rows;
      if (groups_done < 0 || groups_done > groups)
        $fatal(1, "tcd_model: groups_done %0d outside 0..%0d", groups_done, groups);
      if (y < 0 || y + BOX > FEATURE_ROWS)
        $fatal(1, "tcd_model: row %0d outside the frame", y);
      computed = groups_done * template_rows;
      if (computed > count)
        computed = count;

      // Scores of every computed pair
      for (int x = 0; x < positions; x++) begin
        for (int dy = 0; dy < BOX; dy++) begin
          int source;
          source = (y + dy) * ROW_STRIDE + x * CHANNELS;
          for (int i = 0; i < BOX * CHANNELS; i++)
            patch[dy * BOX * CHANNELS + i] = feature[source + i];
        end
        for (int t = 0; t < computed; t++) begin
          int sum;
          int base;
          sum = 0;
          base = t * ELEMENTS;
          for (int e = 0; e < ELEMENTS; e++)
            sum += patch[e] * weight[base + e];
          score_table[t * FULL_WIDTH + x] = tcd_score(longint'(sum), bias_table[t], shift_table[t]);
        end
      end

      // Candidates in pass order
      candidates = 0;
      dropped = 0;
      for (int g = 0; g < groups_done; g++) begin
        for (int b = 0; b < blocks; b++) begin
          for (int k = 7; k >= 0; k--) begin
            int x;
            x = 8 * b + k;
            if (x >= positions)
              continue;
            for (int r = 0; r < template_rows; r++) begin
              int t;
              t = g * template_rows + r;
              if (t >= count)
                continue;
              if (score_table[t * FULL_WIDTH + x] < threshold_table[t])
                continue;
              if (candidates < CANDIDATE_CAP) begin
                candidate_list[candidates].score = score_table[t * FULL_WIDTH + x];
                candidate_list[candidates].tid = t;
                candidate_list[candidates].x = x;
                candidate_taken[candidates] = 1'b0;
                candidates++;
              end
              else begin
                dropped++;
              end
            end
          end
        end
      end

      // Top 32 by key
      order_count = 0;
      while (order_count < TOP_COUNT && order_count < candidates) begin
        int best;
        best = -1;
        for (int i = 0; i < candidates; i++) begin
          if (candidate_taken[i])
            continue;
          if (best < 0 || ranks_before(candidate_list[i], candidate_list[best]))
            best = i;
        end
        candidate_taken[best] = 1'b1;
        order[order_count] = best;
        order_count++;
      end

      // Greedy suppression
      dets.delete();
      if (y == 0)
        clear_kept();
      for (int n = 0; n < order_count; n++) begin
        candidate_t current;
        bit suppressed;
        current = candidate_list[order[n]];
        suppressed = 1'b0;
        for (int j = 0; j < KEPT_ENTRIES; j++)
          if (kept_valid[j] && tcd_boxes_overlap(current.x, y, kept_x[j], kept_y[j]))
            suppressed = 1'b1;
        if (suppressed)
          continue;
        keep(current.x, y);
        dets.push_back(tcd_det_word(current.score, current.tid, current.x, y, scale, 1'b0));
      end

      // Empty row
      if (dets.size() == 0)
        dets.push_back(tcd_det_word(0, 0, 0, y, scale, 1'b1));
    endfunction

    // Sort key
    function bit ranks_before(candidate_t a, candidate_t b);
      if (a.score != b.score)
        return a.score > b.score;
      if (a.tid != b.tid)
        return a.tid < b.tid;
      return a.x < b.x;
    endfunction

    // First invalid entry, else the oldest
    function void keep(int x, int y);
      int slot;
      slot = -1;
      for (int j = 0; j < KEPT_ENTRIES; j++)
        if (slot < 0 && !kept_valid[j])
          slot = j;
      if (slot < 0) begin
        slot = 0;
        for (int j = 1; j < KEPT_ENTRIES; j++)
          if (kept_age[j] < kept_age[slot])
            slot = j;
      end
      kept_valid[slot] = 1'b1;
      kept_x[slot] = x;
      kept_y[slot] = y;
      kept_age[slot] = write_count;
      write_count++;
    endfunction

    function void clear_kept();
      for (int j = 0; j < KEPT_ENTRIES; j++) begin
        kept_valid[j] = 1'b0;
        kept_x[j] = 0;
        kept_y[j] = 0;
        kept_age[j] = 0;
      end
      write_count = 0;
    endfunction

    function void check_template(int t);
      if (t < 0 || t >= 16 * template_rows)
        $fatal(1, "tcd_model: template %0d outside 0..%0d", t, 16 * template_rows - 1);
    endfunction

  endclass

endpackage
