// Stimulus and expected results of the testbench: the stored frame and templates, the queues
// that the stream drivers and the detection monitor work from, and the reference model.
package tcd_tb_pkg;

  import tcd_model_pkg::tcd_model;

  localparam int FULL_WIDTH = 240;
  localparam int HALF_WIDTH = 120;
  localparam int CHANNELS = 16;
  localparam int ELEMENTS = 576;
  localparam int TEMPLATE_BEATS = 72;
  localparam int STORE_ROWS = 16;
  localparam int MAX_TEMPLATES = 144;

  // Template stream faults
  localparam int TEMPLATE_CLEAN = 0;
  localparam int TEMPLATE_DROP_LAST = 1;
  localparam int TEMPLATE_EARLY_LAST = 2;
  localparam int TEMPLATE_NO_MARK = 3;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   user;
  } feature_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        user;
  } template_beat_t;

  // Register access waiting for the ring master
  class tcd_ring_request;

    bit write;
    int address;
    logic [31:0] data;
    int status;
    bit compare;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
    bit now;
    int posted;

    function new();
      posted = 0;
    endfunction

    function int post(bit write, int address, logic [31:0] data, int status, bit compare,
                      logic [31:0] expected, logic [31:0] mask, string what, bit now);
      this.write = write;
      this.address = address;
      this.data = data;
      this.status = status;
      this.compare = compare;
      this.expected = expected;
      this.mask = mask;
      this.what = what;
      this.now = now;
      posted++;
      return posted;
    endfunction

  endclass

  class tcd_stimulus;

    int template_rows;
    int max_templates;
    tcd_model model;

    // Stored frame, templates and parameters
    logic [7:0] feature_store [STORE_ROWS][FULL_WIDTH][CHANNELS];
    logic signed [7:0] weight_store [MAX_TEMPLATES][ELEMENTS];
    int bias_store [MAX_TEMPLATES];
    int shift_store [MAX_TEMPLATES];
    int threshold_store [MAX_TEMPLATES];

    // Stream and detection queues
    feature_beat_t feature_queue[$];
    feature_beat_t frame_beats[$];
    template_beat_t template_queue[$];
    logic [64:0] expected_queue[$];

    // Expected counters
    int expected_feat_errors;
    int expected_tmpl_errors;
    longint expected_drops;

    function new(int rows);
      template_rows = rows;
      max_templates = 16 * rows;
      model = new(rows);
      expected_feat_errors = 0;
      expected_tmpl_errors = 0;
      expected_drops = 0;
    endfunction

    // Threshold that about the given share of positions pass, for features uniform in 0 to 255
    function int threshold_for(int t, int bias, int shift, real spread);
      real weight_sum;
      real square_sum;
      real level;
      weight_sum = 0.0;
      square_sum = 0.0;
      for (int e = 0; e < ELEMENTS; e++) begin
        weight_sum += real'(weight_store[t][e]);
        square_sum += real'(weight_store[t][e]) * real'(weight_store[t][e]);
      end
      level = (127.5 * weight_sum + spread * $sqrt(5461.25 * square_sum) + real'(bias)) /
              real'(1 << shift);
      if (level > 32767.0)
        return 32767;
      if (level < -32768.0)
        return -32768;
      return int'(level);
    endfunction

    function int groups_of(int count);
      return (count + template_rows - 1) / template_rows;
    endfunction

    function int width_of(int scale);
      return scale ? HALF_WIDTH : FULL_WIDTH;
    endfunction

    function void features_clear();
      for (int r = 0; r < STORE_ROWS; r++)
        for (int x = 0; x < FULL_WIDTH; x++)
          for (int c = 0; c < CHANNELS; c++)
            feature_store[r][x][c] = 8'd0;
    endfunction

    function void features_random(int row_count, int zero_percent);
      for (int r = 0; r < row_count; r++)
        for (int x = 0; x < FULL_WIDTH; x++)
          for (int c = 0; c < CHANNELS; c++)
            feature_store[r][x][c] = ($urandom_range(99) < zero_percent) ? 8'd0 :
                                     8'($urandom_range(255));
    endfunction

    function void weights_random(int first, int last);
      for (int t = first; t <= last; t++)
        for (int e = 0; e < ELEMENTS; e++)
          weight_store[t][e] = 8'($urandom_range(255));
    endfunction

    // Template whose score follows one feature byte
    function void weights_single(int t, int element, int weight);
      for (int e = 0; e < ELEMENTS; e++)
        weight_store[t][e] = 8'd0;
      weight_store[t][element] = 8'(weight);
    endfunction

    function int element_of(int dy, int dx, int c);
      return (dy * 6 + dx) * CHANNELS + c;
    endfunction

    function void load_weights();
      for (int t = 0; t < max_templates; t++)
        for (int e = 0; e < ELEMENTS; e++)
          model.set_weight(t, e, int'(weight_store[t][e]));
    endfunction

    function void load_features(int row_count, int width);
      for (int r = 0; r < row_count; r++)
        for (int x = 0; x < width; x++)
          for (int c = 0; c < CHANNELS; c++)
            model.set_feature(r, x, c, int'(feature_store[r][x][c]));
    endfunction

    // Beats of frame rows into frame_beats, marked as a frame start on its first cell
    function void build_frame(int scale, int first_row, int row_count, bit mark = 1'b1);
      int width;
      feature_beat_t beat;
      width = width_of(scale);
      frame_beats.delete();
      for (int r = first_row; r < first_row + row_count; r++)
        for (int x = 0; x < width; x++) begin
          for (int c = 0; c < CHANNELS; c++)
            beat.data[8 * c +: 8] = feature_store[r][x][c];
          beat.last = (x == width - 1);
          beat.user = {scale[0], mark && r == first_row && x == 0};
          frame_beats.push_back(beat);
        end
    endfunction

    function void push_frame_beats();
      foreach (frame_beats[i])
        feature_queue.push_back(frame_beats[i]);
    endfunction

    // Frame start alone: it takes the armed configuration and is cut by the next start mark
    function void push_stub_frame();
      feature_queue.push_back({128'h0, 1'b0, 2'b01});
      expected_feat_errors++;
    endfunction

    // One template set, with an optional fault in one group
    function void push_template_set(int count, int fault = TEMPLATE_CLEAN,
                                              int fault_group = 0);
      int groups;
      int first;
      int last;
      template_beat_t beat;
      groups = groups_of(count);
      for (int g = 0; g < groups; g++) begin
        first = g * template_rows;
        last = (first + template_rows < count) ? first + template_rows - 1 : count - 1;
        for (int t = first; t <= last; t++)
          for (int w = 0; w < TEMPLATE_BEATS; w++) begin
            for (int k = 0; k < 8; k++)
              beat.data[8 * k +: 8] = weight_store[t][8 * w + k];
            beat.last = (t == last && w == TEMPLATE_BEATS - 1);
            beat.user = (g == 0 && t == 0 && w == 0);
            if (g == fault_group) begin
              if (fault == TEMPLATE_DROP_LAST && beat.last)
                beat.last = 1'b0;
              if (fault == TEMPLATE_EARLY_LAST && t == first && w == 40)
                beat.last = 1'b1;
              if (fault == TEMPLATE_NO_MARK && g == 0 && t == 0 && w == 0)
                beat.user = 1'b0;
            end
            template_queue.push_back(beat);
          end
      end
    endfunction

    // Expected words of one output row
    function void expect_row(int y, int scale, int count, int groups_done);
      logic [63:0] dets[$];
      int dropped;
      model.compute_row(y, scale, count, groups_done, dets, dropped);
      foreach (dets[i])
        expected_queue.push_back({i == dets.size() - 1, dets[i]});
      expected_drops += dropped;
    endfunction

    // Whole frame from feature_store: model rows, template sets and feature beats
    function void push_frame(int scale, int row_count, int count);
      load_features(row_count, width_of(scale));
      for (int y = 0; y + 5 < row_count; y++) begin
        expect_row(y, scale, count, groups_of(count));
        push_template_set(count);
      end
      build_frame(scale, 0, row_count);
      push_frame_beats();
    endfunction

    //--------------------------------------------------------------------------------------------
    // frames: framing errors, scale change, shortest rows back to back
    //--------------------------------------------------------------------------------------------
    // Frame whose computed rows are the first row_count - 5, as after a cut
    function void expect_cut_frame(int scale, int complete_rows, int count);
      load_features(complete_rows, width_of(scale));
      for (int y = 0; y + 5 < complete_rows; y++) begin
        expect_row(y, scale, count, groups_of(count));
        push_template_set(count);
      end
    endfunction

  endclass

endpackage
