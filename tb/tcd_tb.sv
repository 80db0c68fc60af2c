// Self-checking top-level testbench of the template correlation detector.
// The bench streams features and templates, runs the reference model beside the design and
// compares every detection beat with the model's words, and it reaches the registers through
// the ring. Each run is chosen with +test=NAME, has its own watchdog and ends with BENCH PASS
// only when every check held.
`timescale 1ns / 1ps

module tcd_tb;

  import tcd_tb_pkg::*;

  localparam int RESET_HEIGHT = 136;

  // Register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h001;
  localparam int ADDR_HEIGHT = 'h002;
  localparam int ADDR_COUNT = 'h003;
  localparam int ADDR_COMMIT = 'h004;
  localparam int ADDR_STATUS = 'h005;
  localparam int ADDR_ACTIVE = 'h006;
  localparam int ADDR_FEAT_ERRORS = 'h008;
  localparam int ADDR_TMPL_ERRORS = 'h009;
  localparam int ADDR_CAND_DROPS = 'h00A;
  localparam int ADDR_BIAS = 'h400;
  localparam int ADDR_SCORE = 'h401;

  // Ring response status
  localparam int STATUS_OK = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_UNMAPPED = 3;


  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_DRIVE_NS = 1.0;
  localparam int RING_TIMEOUT = 300;
  localparam int RING_QUIET = 8;

  // Clocks. Inputs change a fifth of a period after the rising edge and outputs are sampled at
  // the falling edge, so that the bench never races flip-flops on gated or buffered clocks.
  real clk_period_ns = 0.66667;
  real drive_delay_ns = 0.13333;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.66667;
    drive_delay_ns = clk_period_ns / 5.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Ring clock starts at an odd phase, since the two clocks are asynchronous
  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Design
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic feat_tvalid = 1'b0;
  logic feat_tready;
  logic [127:0] feat_tdata = '0;
  logic feat_tlast = 1'b0;
  logic [1:0] feat_tuser = '0;
  logic tmpl_tvalid = 1'b0;
  logic tmpl_tready;
  logic [63:0] tmpl_tdata = '0;
  logic tmpl_tlast = 1'b0;
  logic [0:0] tmpl_tuser = '0;
  logic det_tvalid;
  logic det_tready = 1'b0;
  logic [63:0] det_tdata;
  logic det_tlast;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tcd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .feat_tvalid   (feat_tvalid),
    .feat_tlast    (feat_tlast),
    .feat_tready   (feat_tready),
    .feat_tdata    (feat_tdata),
    .feat_tuser    (feat_tuser),
    .tmpl_tvalid   (tmpl_tvalid),
    .tmpl_tlast    (tmpl_tlast),
    .tmpl_tready   (tmpl_tready),
    .tmpl_tdata    (tmpl_tdata),
    .tmpl_tuser    (tmpl_tuser),
    .det_tvalid    (det_tvalid),
    .det_tlast     (det_tlast),
    .det_tready    (det_tready),
    .det_tdata     (det_tdata),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  tcd_stimulus stim;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;

  // Spans in which every root clock gate must stay closed, and the ring accesses among them.
  // In RTL runs a second top, tcd_gate_check, watches the gates during these spans.
  bit gate_quiet = 1'b0;
  bit ring_active = 1'b0;
  bit gate_check_loaded = 1'b0;
  longint gate_quiet_cycles = 0;

  always @(posedge clk)
    if (gate_quiet)
      gate_quiet_cycles++;

  // Expected results

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %t [cycle %0d]: %s", $realtime, cycle, message);
  endfunction


  function automatic real max_real(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic real rand_fraction();
    return real'($urandom_range(999999)) / 1000000.0;
  endfunction

  // Watchdog
  task automatic start_watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
      end
    join_none
  endtask

  //---------------------------------------------  //--------------------------------------------------------------------------------------------
  // Stream drivers and detection monitor
  //--------------------------------------------------------------------------------------------
  int feature_gap_percent = 0;
  bit feature_enable = 1'b1;
  bit feature_flush = 1'b0;
  longint feature_beats_taken = 0;

  int template_gap_percent = 0;
  bit template_enable = 1'b1;
  bit template_flush = 1'b0;
  longint template_beats_taken = 0;
  bit template_log = 1'b0;
  longint template_taken_cycle[$];

  int det_ready_percent = 100;
  bit det_stall = 1'b0;
  bit detection_discard = 1'b0;
  int rows_done = 0;
  longint row_end_cycle[$];
  longint detections_seen = 0;
  longint detections_checked = 0;
  longint empty_rows_checked = 0;
  bit det_held = 1'b0;
  logic [64:0] det_held_beat;
  int core_reset_age = 0;

  // Next beat offered this cycle, unless a random gap is drawn
  function automatic bit feature_offered();
    if (stim == null || !feature_enable)
      return 1'b0;
    if (stim.feature_queue.size() == 0)
      return 1'b0;
    return $urandom_range(99) >= feature_gap_percent;
  endfunction

  function automatic bit template_offered();
    if (stim == null || !template_enable)
      return 1'b0;
    if (stim.template_queue.size() == 0)
      return 1'b0;
    return $urandom_range(99) >= template_gap_percent;
  endfunction

  function automatic void drive_features(bit taken);
    if (feature_flush) begin
      stim.feature_queue.delete();
      feat_tvalid = 1'b0;
      feature_flush = 1'b0;
      return;
    end
    if (taken) begin
      if (stim.feature_queue.size() > 0)
        void'(stim.feature_queue.pop_front());
      feature_beats_taken++;
    end
    if (feat_tvalid && !taken)
      return;
    if (feature_offered()) begin
      feat_tvalid = 1'b1;
      feat_tdata = stim.feature_queue[0].data;
      feat_tlast = stim.feature_queue[0].last;
      feat_tuser = stim.feature_queue[0].user;
    end
    else begin
      feat_tvalid = 1'b0;
    end
  endfunction

  function automatic void drive_templates(bit taken);
    if (template_flush) begin
      stim.template_queue.delete();
      tmpl_tvalid = 1'b0;
      template_flush = 1'b0;
      return;
    end
    if (taken) begin
      if (stim.template_queue.size() > 0)
        void'(stim.template_queue.pop_front());
      template_beats_taken++;
      if (template_log)
        template_taken_cycle.push_back(cycle);
    end
    if (tmpl_tvalid && !taken)
      return;
    if (template_offered()) begin
      tmpl_tvalid = 1'b1;
      tmpl_tdata = stim.template_queue[0].data;
      tmpl_tlast = stim.template_queue[0].last;
      tmpl_tuser = stim.template_queue[0].user;
    end
    else begin
      tmpl_tvalid = 1'b0;
    end
  endfunction

  function automatic void check_detection();
    logic [64:0] beat;
    logic [64:0] expected;
    beat = {det_tlast, det_tdata};
    if (!rst_n || !checks_on) begin
      det_held = 1'b0;
      return;
    end
    if ($isunknown(det_tvalid))
      fail("det_tvalid unknown");

    // Held beat stays put
    if (det_held && !detection_discard) begin
      if (det_tvalid !== 1'b1)
        fail("det_tvalid dropped before the beat was taken");
      else if (beat !== det_held_beat)
        fail($sformatf("detection changed while held: %h became %h", det_held_beat, beat));
    end
    det_held = (det_tvalid === 1'b1) && !det_tready;
    det_held_beat = beat;

    // Compare with the model
    if (det_tvalid !== 1'b1 || !det_tready)
      return;
    detections_seen++;
    if (detection_discard) begin
      // beats leaving while the core reset takes effect are not judged
    end
    else if (stim == null) begin
      fail($sformatf("detection %h before the bench started", det_tdata));
    end
    else if (stim.expected_queue.size() == 0) begin
      fail($sformatf("unexpected detection %h last %0b", det_tdata, det_tlast));
    end
    else begin
      expected = stim.expected_queue.pop_front();
      detections_checked++;
      if (expected[41])
        empty_rows_checked++;
      if (beat !== expected)
        fail($sformatf("detection mismatch: expected %h last %0b, got %h last %0b",
                       expected[63:0], expected[64], det_tdata, det_tlast));
    end
    if (det_tlast === 1'b1) begin
      rows_done++;
      row_end_cycle.push_back(cycle);
    end
  endfunction

  // Ports low while the core is in reset, known once it is out
  function automatic void check_reset_ports();
    if (!rst_n) begin
      core_reset_age++;
      if (core_reset_age > 8) begin
        if (feat_tready !== 1'b0)
          fail("feat_tready not low while the core is in reset");
        if (tmpl_tready !== 1'b0)
          fail("tmpl_tready not low while the core is in reset");
        if (det_tvalid !== 1'b0)
          fail("det_tvalid not low while the core is in reset");
      end
    end
    else begin
      core_reset_age = 0;
      if (checks_on && ($isunknown(feat_tready) || $isunknown(tmpl_tready)))
        fail("stream tready unknown after reset");
    end
  endfunction

  // One process for all clk ports keeps the bench cheap per cycle
  initial begin : stream_ports
    bit feature_taken;
    bit template_taken;
    forever begin
      @(negedge clk);
      feature_taken = feat_tvalid && feat_tready === 1'b1;
      template_taken = tmpl_tvalid && tmpl_tready === 1'b1;
      check_detection();
      check_reset_ports();
      @(posedge clk);
      cycle++;
      #(drive_delay_ns);
      drive_features(feature_taken);
      drive_templates(template_taken);
      det_tready = !det_stall && ($urandom_range(99) < det_ready_percent);
    end
  end

  //--------------------------------------------------------------------------------------------
  // Ring master
  //--------------------------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
  } ring_packet_t;

  ring_packet_t ring_packets[$];
  bit ring_phase = 1'b0;
  logic [31:0] ring_header_seen;
  bit ring_abort = 1'b0;
  int ring_latency = 0;

  bit ring_trace = 1'b0;

  always @(negedge ring_clk) begin : ring_monitor
    if (ring_trace && (ring_in_valid || ring_out_valid === 1'b1))
      $display("ring %t in %0b %h out %0b %h", $realtime, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    if (!ring_rst_n) begin
      ring_phase = 1'b0;
      ring_packets.delete();
    end
    else if (checks_on) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (!ring_phase) begin
        if (ring_out_valid) begin
          ring_header_seen = ring_out_data;
          ring_phase = 1'b1;
        end
      end
      else begin
        if (!ring_out_valid)
          fail($sformatf("ring packet %h without its data word", ring_header_seen));
        else
          ring_packets.push_back({ring_header_seen, ring_out_data});
        ring_phase = 1'b0;
      end
    end
  end

  function automatic logic [31:0] ring_header(bit response, bit write, int hop, int status,
                                              int address);
    return {response, write, hop[3:0], status[1:0], 8'h00, address[15:0]};
  endfunction

  // Header and data word on two consecutive ring_clk cycles
  task automatic ring_send(logic [31:0] header, logic [31:0] data, bit now = 1'b0);
    if (!now)
      @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = data;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_receive(output ring_packet_t packet, output bit received,
                              input int timeout = RING_TIMEOUT);
    int waited;
    waited = 0;
    received = 1'b0;
    while (ring_packets.size() == 0 && waited < timeout && !ring_abort) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_latency = waited;
    if (ring_packets.size() > 0) begin
      packet = ring_packets.pop_front();
      received = 1'b1;
    end
  endtask

  // One register access at a time, served by a single process. The calls only post a request
  // and wait, and the server makes the checks, so that the many call sites stay small.
  tcd_ring_request ring_request = new();
  int ring_answers = 0;
  int ring_ticket = 0;
  event ring_done;
  logic [31:0] ring_answer_data;
  int ring_answer_status;

  function automatic void ring_check(ring_packet_t packet, bit received);
    string access;
    access = $sformatf("%s of 0x%03h", ring_request.write ? "write" : "read", ring_request.address);
    ring_answer_data = 'x;
    ring_answer_status = -1;
    if (ring_abort)
      return;
    if (!received) begin
      fail({"no ring response to ", access});
      return;
    end
    if (packet.header[31] !== 1'b1 || packet.header[30] !== ring_request.write ||
        packet.header[29:26] !== 4'd0 || packet.header[23:16] !== 8'h00 ||
        packet.header[15:0] !== ring_request.address[15:0]) begin
      fail($sformatf("bad ring response header %h to %s", packet.header, access));
      return;
    end
    ring_answer_status = int'(packet.header[25:24]);
    ring_answer_data = packet.data;
    if (ring_request.write && ring_answer_status == STATUS_OK && packet.data !== 32'h0)
      fail($sformatf("write response to %s carries data %h", access, packet.data));
    if (ring_request.status >= 0 && ring_answer_status != ring_request.status)
      fail($sformatf("%s%s: status %0d, expected %0d", access,
                     ring_request.write ? $sformatf(" = %h", ring_request.data) : "",
                     ring_answer_status, ring_request.status));
    else if (ring_request.compare &&
             (packet.data & ring_request.mask) !== (ring_request.expected & ring_request.mask))
      fail($sformatf("register 0x%03h %s reads %h, expected %h (mask %h)", ring_request.address,
                     ring_request.what, packet.data, ring_request.expected, ring_request.mask));
  endfunction

  initial begin : ring_master
    ring_packet_t packet;
    bit received;
    forever begin
      wait (ring_request.posted != ring_answers);
      ring_packets.delete();
      ring_active = 1'b1;
      ring_send(ring_header(1'b0, ring_request.write, 0, 0, ring_request.address),
                ring_request.data, ring_request.now);
      ring_receive(packet, received);
      ring_active = 1'b0;
      ring_check(packet, received);
      ring_answers++;
      -> ring_done;
    end
  end

  // Wait for the posted access; status -1 takes any status
  task automatic ring_wait();
    do
      @(ring_done);
    while (ring_answers != ring_ticket);
  endtask

  task automatic ring_access(input bit write, input int address, input logic [31:0] data,
                             output logic [31:0] read_data, output int status,
                             input bit now = 1'b0);
    ring_ticket = ring_request.post(write, address, data, -1, 1'b0, '0, '0, "", now);
    ring_wait();
    read_data = ring_answer_data;
    status = ring_answer_status;
  endtask

  task automatic reg_write(int address, logic [31:0] data, int expected_status = STATUS_OK);
    ring_ticket = ring_request.post(1'b1, address, data, expected_status, 1'b0, '0, '0, "", 1'b0);
    ring_wait();
  endtask

  task automatic reg_read(input int address, output logic [31:0] data,
                          input int expected_status = STATUS_OK);
    ring_ticket = ring_request.post(1'b0, address, '0, expected_status, 1'b0, '0, '0, "", 1'b0);
    ring_wait();
    data = ring_answer_data;
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask = '1,
                            string what = "");
    ring_ticket = ring_request.post(1'b0, address, '0, STATUS_OK, 1'b1, expected, mask, what, 1'b0);
    ring_wait();
  endtask

  //--------------------------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------------------------
  function automatic real core_reset_ns();
    return max_real(32.0 * clk_period_ns, 4.0 * RING_PERIOD_NS);
  endfunction

  function automatic real ring_reset_ns();
    return max_real(4.0 * RING_PERIOD_NS, 8.0 * clk_period_ns);
  endfunction

  // Asynchronous assertion at a random point of the cycle
  task automatic random_offset();
    #(0.001 * real'($urandom_range(1, 4999)));
  endtask

  // Core reset of the given length, released on a clk edge
  task automatic core_reset(real low_ns);
    random_offset();
    rst_n = 1'b0;
    detection_discard = 1'b1;
    #(low_ns);
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
  endtask

  // Ring reset, released on a ring_clk edge, returns at the end of the quiet time
  task automatic ring_reset(real low_ns);
    random_offset();
    ring_rst_n = 1'b0;
    ring_abort = 1'b1;
    ring_in_valid = 1'b0;
    #(low_ns);
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (RING_QUIET) @(posedge ring_clk);
    ring_abort = 1'b0;
  endtask

  // Bench side of a core reset: streams flushed, expected rows dropped
  task automatic flush_streams();
    feature_flush = 1'b1;
    template_flush = 1'b1;
    repeat (2) @(posedge clk);
    stim.expected_queue.delete();
  endtask

  task automatic settle_after_core_reset();
    repeat (12) @(posedge clk);
    detection_discard = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------
  // Features, templates and parameters
  //--------------------------------------------------------------------------------------------









  task automatic program_template(int t, int bias, int shift, int threshold);
    reg_write(ADDR_BIAS + 2 * t, bias & 32'h03FF_FFFF);
    reg_write(ADDR_SCORE + 2 * t, ((shift & 15) << 16) | (threshold & 32'hFFFF));
    stim.bias_store[t] = bias;
    stim.shift_store[t] = shift;
    stim.threshold_store[t] = threshold;
    stim.model.set_param(t, bias, shift, threshold);
  endtask

  task automatic configure(int enable, int height, int count);
    reg_write(ADDR_CONTROL, enable);
    reg_write(ADDR_HEIGHT, height);
    reg_write(ADDR_COUNT, count);
    reg_write(ADDR_COMMIT, 1);
  endtask

  function automatic logic [31:0] active_word(int enable, int height, int count);
    return {15'd0, enable[0], count[7:0], height[7:0]};
  endfunction







  //--------------------------------------------------------------------------------------------
  // Waits and final checks
  //--------------------------------------------------------------------------------------------
  task automatic wait_detections(real timeout_ns, string what);
    real start;
    start = $realtime;
    while (stim.expected_queue.size() > 0 && $realtime - start < timeout_ns)
      #(16.0 * clk_period_ns);
    if (stim.expected_queue.size() > 0) begin
      fail($sformatf("%s: %0d expected detections missing after %0.0f ns, next %h last %0b",
                     what, stim.expected_queue.size(), timeout_ns, stim.expected_queue[0][63:0],
                     stim.expected_queue[0][64]));
      stim.expected_queue.delete();
    end
  endtask

  task automatic wait_features_taken(real timeout_ns);
    real start;
    start = $realtime;
    while ((stim.feature_queue.size() > 0 || feat_tvalid) && $realtime - start < timeout_ns)
      #(16.0 * clk_period_ns);
    if (stim.feature_queue.size() > 0)
      fail($sformatf("%0d feature beats not taken after %0.0f ns", stim.feature_queue.size(),
                     timeout_ns));
  endtask

  task automatic wait_not_busy(real timeout_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    reg_read(ADDR_STATUS, status);
    while (status[0] !== 1'b0 && $realtime - start < timeout_ns) begin
      #(200.0 * clk_period_ns);
      reg_read(ADDR_STATUS, status);
    end
    if (status[0] !== 1'b0)
      fail("STATUS stays busy");
  endtask

  task automatic check_counters(bit check_drops = 1'b1);
    longint drops;
    drops = (stim.expected_drops > 65535) ? 65535 : stim.expected_drops;
    reg_expect(ADDR_FEAT_ERRORS, stim.expected_feat_errors, 32'hFFFF, "FEAT_ERRORS");
    reg_expect(ADDR_TMPL_ERRORS, stim.expected_tmpl_errors, 32'hFFFF, "TMPL_ERRORS");
    if (check_drops)
      reg_expect(ADDR_CAND_DROPS, 32'(drops), 32'hFFFF, "CAND_DROPS");
  endtask

  // Nothing more may leave once every expected row is out
  task automatic quiet_check(int cycles);
    longint seen;
    seen = detections_seen;
    #(real'(cycles) * clk_period_ns);
    if (detections_seen != seen)
      fail($sformatf("%0d detections after the last expected row", detections_seen - seen));
  endtask

  task automatic finish_run();
    if (stim != null)
      $display("tcd_tb: %0d rows, %0d detection words checked (%0d empty rows), %0d candidates over the cap",
               rows_done, detections_checked, empty_rows_checked, stim.expected_drops);
    if (stim.expected_queue.size() > 0)
      fail($sformatf("%0d expected detections never seen", stim.expected_queue.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  //--------------------------------------------------------------------------------------------
  // Start of every run: both resets together at their minimum length
  //--------------------------------------------------------------------------------------------
  task automatic startup();
    logic [31:0] id;
    int rows;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_reset_ns());
        @(posedge clk);
        #(drive_delay_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_reset_ns());
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_rst_n = 1'b1;
        repeat (RING_QUIET) @(posedge ring_clk);
      end
    join
    checks_on = 1'b1;
    reg_read(ADDR_ID, id);
    rows = int'(id[7:0]);
    if (id[31:8] !== 24'h544344 || rows < 2 || rows > 9) begin
      fail($sformatf("ID register reads %h", id));
      $display("BENCH FAIL: no usable ID, test %s", test_name);
      $finish;
    end
    stim = new(rows);
    $display("tcd_tb: test %s, R = %0d, clk period %0.5f ns", test_name, stim.template_rows,
             clk_period_ns);
  endtask

  // Random parameters, each threshold placed between spread_low and spread_high standard
  // deviations above the template's mean sum
  task automatic program_random_templates(int count, int shift_low, int shift_high,
                                          real spread_low, real spread_high);
    int shift;
    int bias;
    real spread;
    for (int t = 0; t < count; t++) begin
      shift = $urandom_range(shift_high, shift_low);
      bias = int'($urandom_range(65535)) - 32768;
      spread = spread_low + (spread_high - spread_low) * rand_fraction();
      program_template(t, bias, shift, stim.threshold_for(t, bias, shift, spread));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // workload: full scale, T = 16R, streams always valid
  //--------------------------------------------------------------------------------------------
  task automatic test_workload();
    int count;
    int groups;
    int passes;
    longint row_cycles;
    count = stim.max_templates;
    groups = stim.groups_of(count);
    passes = groups * (FULL_WIDTH / 8);
    start_watchdog(real'(passes) * 576.0 * clk_period_ns * 6.0 + 100000.0);

    stim.weights_random(0, count - 1);
    stim.load_weights();
    program_random_templates(count, 6, 6, 2.5, 3.2);
    configure(1, 12, count);

    stim.features_random(12, 0);
    stim.load_features(12, FULL_WIDTH);
    stim.expect_row(0, 0, count, groups);
    stim.expect_row(1, 0, count, groups);
    for (int y = 0; y < 7; y++)
      stim.push_template_set(count);
    stim.build_frame(0, 0, 12);
    stim.push_frame_beats();

    // Full-load window for power: eight passes from the last beat of row 0, while the array
    // computes row 1. A window of the whole row would take the netlist simulation over an hour.
    fork
      begin
        wait (rows_done >= 1);
        $display("FIGURE load_start_ns %0d", longint'($realtime));
        repeat (8 * 576) @(posedge clk);
        $display("FIGURE load_end_ns %0d", longint'($realtime));
      end
    join_none

    wait_detections(real'(passes) * 576.0 * clk_period_ns * 4.0, "workload rows 0 and 1");
    if (row_end_cycle.size() >= 2) begin
      row_cycles = row_end_cycle[1] - row_end_cycle[0];
      $display("tcd_tb: %0d cycles from row 0 to row 1, %0d passes", row_cycles, passes);
      $display("FIGURE group_cycles %0d", (row_cycles + passes - 1) / passes);
    end
    else begin
      fail("workload: two rows did not end");
    end
    check_counters(1'b0);
  endtask

  //--------------------------------------------------------------------------------------------
  // idle: one row of traffic, the drained block with clocks running and no stream, a ring
  // write, then the first beat after the long idle
  //--------------------------------------------------------------------------------------------
  // Only the threshold and shift are written, the biases keep their reset value of 0
  task automatic program_score(int t, int shift, int threshold);
    reg_write(ADDR_SCORE + 2 * t, ((shift & 15) << 16) | (threshold & 32'hFFFF));
    stim.bias_store[t] = 0;
    stim.shift_store[t] = shift;
    stim.threshold_store[t] = threshold;
    stim.model.set_param(t, 0, shift, threshold);
  endtask

  task automatic idle_ports_check(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (det_tvalid !== 1'b0)
        fail("det_tvalid while idle");
      if (tmpl_tready !== 1'b0)
        fail("tmpl_tready high with no output row pending");
      if (feat_tready !== 1'b1)
        fail("feat_tready low while idle");
    end
  endtask

  // Ring time in which the configuration, and the reads after the traffic, are done
  localparam real TRAFFIC_START_NS = 1000.0;
  localparam real IDLE_DELAY_NS = 400.0;

  // Waits for a clk cycle that must still lie ahead
  task automatic wait_cycle(longint target, string what);
    if (cycle >= target)
      fail($sformatf("%s: cycle %0d already passed", what, target));
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic test_idle();
    int count;
    int threshold;
    longint traffic_start;
    real traffic_start_ns;
    real half_row_ns;
    count = stim.template_rows;
    half_row_ns = 15.0 * 576.0 * clk_period_ns;
    start_watchdog(half_row_ns * 2.0 * 3.0 + 200000.0);

    // Configuration for one group, so that a half-scale row is the shortest computed row
    stim.weights_random(0, count - 1);
    stim.load_weights();
    for (int t = 0; t < count; t++)
      program_score(t, 8, stim.threshold_for(t, 0, 8, 1.5));
    configure(1, 12, count);

    // Traffic: a stub frame that commits the set, then one half-scale row. A ring access
    // crosses between the asynchronous clocks, and its length can differ by a ring_clk cycle
    // between the RTL and the netlist, so the traffic and the window start at fixed cycles.
    wait_cycle(longint'(TRAFFIC_START_NS / clk_period_ns), "traffic start");
    traffic_start = cycle;
    traffic_start_ns = $realtime;
    stim.push_stub_frame();
    stim.features_random(6, 10);
    stim.push_frame(1, 6, count);
    wait_detections(half_row_ns * 3.0 + 20000.0, "row before the idle window");
    $display("tcd_tb: traffic from the first beat to the last detection: %0d cycles, %0.0f ns",
             row_end_cycle[$] - traffic_start, $realtime - traffic_start_ns);
    wait_not_busy(20000.0);
    check_counters();

    // Idle window for power, every root gate closed
    wait_cycle(row_end_cycle[$] + longint'(IDLE_DELAY_NS / clk_period_ns), "idle window start");
    gate_quiet = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    $display("tcd_tb: idle window of 6000 cycles from cycle %0d", cycle);
    idle_ports_check(6000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // Ring write while idle: a new threshold for template 0, used by the next row. Only the
    // parameter table's gate may open, and only while the access is in flight.
    threshold = stim.threshold_store[0] - 200;
    program_score(0, 8, threshold);
    if (ring_latency > 10)
      fail($sformatf("ring write while idle answered after %0d ring_clk cycles", ring_latency));
    reg_expect(ADDR_SCORE, (8 << 16) | (threshold & 32'hFFFF), 32'h000F_FFFF,
               "SCORE[0] written while idle");
    reg_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS while idle");
    idle_ports_check(200);
    gate_quiet = 1'b0;
    $display("tcd_tb: root gates checked closed for %0d idle cycles", gate_quiet_cycles);
    if ($test$plusargs("gate_check") && (!gate_check_loaded || gate_quiet_cycles < 6000))
      fail("gate check asked for, but its checker did not run beside the bench");

    // First beat after the long idle, taken in the cycle in which it is offered
    stim.features_random(6, 10);
    stim.push_frame(1, 6, count);
    @(negedge clk);
    if (feat_tvalid !== 1'b1 || feat_tready !== 1'b1)
      fail("first feature beat after the idle window not taken at once");
    wait_detections(half_row_ns * 3.0 + 20000.0, "row after the idle window");
    quiet_check(1000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // random: half scale, small T, gaps and backpressure
  //--------------------------------------------------------------------------------------------
  task automatic test_random();
    int count;
    int height;
    int frames;
    int half_rows;
    logic [31:0] status;
    count = $urandom_range(2 * stim.template_rows, 1);
    height = $urandom_range(15, 12);
    frames = 3;
    half_rows = height / 2;
    feature_gap_percent = $urandom_range(40);
    template_gap_percent = $urandom_range(40);
    det_ready_percent = $urandom_range(90, 30);
    $display("tcd_tb: seed %0d, T %0d, HEIGHT %0d, gaps %0d/%0d %%, det_tready %0d %%", seed,
             count, height, feature_gap_percent, template_gap_percent, det_ready_percent);
    start_watchdog(real'(frames * (half_rows - 5) * stim.groups_of(count)) * 15.0 * 576.0 *
                   clk_period_ns * 6.0 + 200000.0);

    stim.weights_random(0, count - 1);
    stim.load_weights();
    program_random_templates(count, 4, 10, 0.3, 3.0);
    configure(1, height, count);
    stim.push_stub_frame();

    for (int f = 0; f < frames; f++) begin
      stim.features_random(half_rows, $urandom_range(60));
      stim.push_frame(1, half_rows, count);
    end

    // Ring traffic beside the streams
    for (int i = 0; i < 20; i++) begin
      #(real'($urandom_range(3000, 500)) * clk_period_ns);
      reg_read(ADDR_STATUS, status);
    end

    wait_detections(real'(frames * (half_rows - 5) * stim.groups_of(count)) * 15.0 * 576.0 *
                    clk_period_ns * 4.0 + 50000.0, "random rows");
    quiet_check(2000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, together at minimum length, and in each cycle of
  // a ring transfer
  //--------------------------------------------------------------------------------------------
  task automatic check_reset_values();
    reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL after reset");
    reg_expect(ADDR_HEIGHT, RESET_HEIGHT, 32'hFF, "HEIGHT after reset");
    reg_expect(ADDR_COUNT, stim.max_templates, 32'hFF, "COUNT after reset");
    reg_expect(ADDR_COMMIT, 32'h0, 32'h1, "COMMIT after reset");
    reg_expect(ADDR_ACTIVE, active_word(0, RESET_HEIGHT, stim.max_templates), 32'h1_FFFF,
               "ACTIVE after reset");
    reg_expect(ADDR_FEAT_ERRORS, 32'h0, 32'hFFFF, "FEAT_ERRORS after reset");
    reg_expect(ADDR_TMPL_ERRORS, 32'h0, 32'hFFFF, "TMPL_ERRORS after reset");
    reg_expect(ADDR_CAND_DROPS, 32'h0, 32'hFFFF, "CAND_DROPS after reset");
    reg_expect(ADDR_BIAS, 32'h0, 32'h03FF_FFFF, "BIAS[0] after reset");
    reg_expect(ADDR_SCORE, 32'h0, 32'h000F_FFFF, "SCORE[0] after reset");
    reg_expect(ADDR_BIAS + 2 * (stim.template_rows - 1), 32'h0, 32'h03FF_FFFF, "BIAS[R-1] after reset");
    reg_expect(ADDR_SCORE + 2 * (stim.template_rows - 1), 32'h0, 32'h000F_FFFF,
               "SCORE[R-1] after reset");
  endtask

  task automatic program_reset_templates();
    program_random_templates(stim.template_rows, 9, 9, 1.5, 2.5);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] read_data;
    int status;
    int latency;
    int count;
    int height_now;
    int height_new;
    int rows_before;
    int completed;
    int refused;
    real row_ns;
    count = stim.template_rows;
    completed = 0;
    refused = 0;
    row_ns = 30.0 * 576.0 * clk_period_ns;
    start_watchdog(row_ns * 30.0 + 400000.0);

    // Transfer length
    reg_write(ADDR_HEIGHT, 40);
    latency = ring_latency;
    $display("tcd_tb: ring write answered %0d ring_clk cycles after the data word", latency);

    // Core reset in each ring_clk cycle of a transfer
    for (int k = 0; k <= latency + 4; k++) begin
      fork
        begin
          ring_access(1'b1, ADDR_BIAS + 2, 32'h0155_AA55 + k, read_data, status);
          if (status == STATUS_OK)
            completed++;
          else if (status == STATUS_IN_RESET)
            refused++;
          else
            fail($sformatf("core reset at ring cycle %0d: write status %0d", k, status));
        end
        begin
          repeat (k) @(posedge ring_clk);
          core_reset(core_reset_ns());
        end
      join
      settle_after_core_reset();
      repeat (20) @(posedge ring_clk);
      reg_expect(ADDR_BIAS + 2, 32'h0, 32'h03FF_FFFF,
                 $sformatf("BIAS[1] after core reset at ring cycle %0d", k));
      reg_expect(ADDR_HEIGHT, RESET_HEIGHT, 32'hFF,
                 $sformatf("HEIGHT after core reset at ring cycle %0d", k));
    end

    $display("tcd_tb: core reset in ring cycles 0 to %0d: %0d writes completed, %0d answered status 1",
             latency + 4, completed, refused);

    // Ring reset in each ring_clk cycle of a transfer: the write lands whole or not at all
    height_now = RESET_HEIGHT;
    completed = 0;
    for (int k = 0; k <= latency + 4; k++) begin
      height_new = 20 + k;
      fork
        begin
          ring_access(1'b1, ADDR_HEIGHT, height_new, read_data, status);
        end
        begin
          repeat (k) @(posedge ring_clk);
          ring_reset(ring_reset_ns());
        end
      join
      ring_access(1'b0, ADDR_HEIGHT, 32'h0, read_data, status, 1'b1);
      if (status != STATUS_OK)
        fail($sformatf("read in the first cycle after the quiet time: status %0d", status));
      else if (read_data[7:0] != height_now && read_data[7:0] != height_new)
        fail($sformatf("ring reset at ring cycle %0d: HEIGHT %0d, neither %0d nor %0d", k,
                       read_data[7:0], height_now, height_new));
      else begin
        if (read_data[7:0] == height_new)
          completed++;
        height_now = read_data[7:0];
      end
    end
    $display("tcd_tb: ring reset in ring cycles 0 to %0d: %0d writes landed, %0d did not",
             latency + 4, completed, latency + 5 - completed);

    // Traffic for the mid-traffic resets
    stim.weights_random(0, count - 1);
    stim.load_weights();
    program_reset_templates();
    configure(1, 12, count);
    det_ready_percent = 70;

    // Stray beats outside a frame give a counter to clear
    stim.feature_queue.push_back({128'h1, 1'b0, 2'b00});
    stim.feature_queue.push_back({128'h2, 1'b0, 2'b00});
    stim.expected_feat_errors++;
    stim.features_random(12, 30);
    stim.push_frame(0, 12, count);
    rows_before = rows_done;
    while (rows_done < rows_before + 2)
      #(16.0 * clk_period_ns);
    reg_expect(ADDR_FEAT_ERRORS, 32'h1, 32'hFFFF, "FEAT_ERRORS before the core reset");

    // Core reset alone in mid-traffic, with a ring request while it is held. The beats for
    // after the reset are staged while it is held, so that they are offered in the first clk
    // cycle after rst_n rises: a disabled frame of the reset height, and the first template
    // set of the next enabled frame.
    fork
      begin
        random_offset();
        rst_n = 1'b0;
        detection_discard = 1'b1;
        flush_streams();
        feature_enable = 1'b0;
        template_enable = 1'b0;
        @(posedge clk);
        stim.features_clear();
        stim.build_frame(0, 0, 1);
        for (int r = 0; r < RESET_HEIGHT; r++)
          foreach (stim.frame_beats[i])
            stim.feature_queue.push_back({stim.frame_beats[i].data, stim.frame_beats[i].last,
                                     (r == 0 && i == 0) ? 2'b01 : 2'b00});
        stim.push_template_set(count);
        #(core_reset_ns() + 40.0);
        @(posedge clk);
        feature_enable = 1'b1;
        template_enable = 1'b1;
        @(posedge clk);
        #(drive_delay_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring_access(1'b0, ADDR_CONTROL, 32'h0, read_data, status);
        if (status != STATUS_IN_RESET)
          fail($sformatf("request during core reset: status %0d, expected 1", status));
        else if (ring_latency > 6)
          fail($sformatf("request during core reset answered after %0d ring_clk cycles",
                         ring_latency));
      end
    join
    stim.model.reset();
    stim.expected_feat_errors = 0;
    stim.expected_tmpl_errors = 0;
    stim.expected_drops = 0;
    settle_after_core_reset();
    check_reset_values();
    configure(1, 12, count);
    wait_features_taken(RESET_HEIGHT * FULL_WIDTH * clk_period_ns * 3.0 + 20000.0);
    wait_not_busy(20000.0);
    program_reset_templates();

    // Enabled frame after the core reset, its first template set already waiting
    stim.features_random(12, 30);
    stim.load_features(12, FULL_WIDTH);
    for (int y = 0; y < 7; y++) begin
      stim.expect_row(y, 0, count, stim.groups_of(count));
      if (y > 0)
        stim.push_template_set(count);
    end
    stim.build_frame(0, 0, 12);
    stim.push_frame_beats();
    rows_before = rows_done;
    while (rows_done < rows_before + 2)
      #(16.0 * clk_period_ns);

    // Ring reset alone in mid-traffic, during a write
    fork
      ring_access(1'b1, ADDR_HEIGHT, 14, read_data, status);
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset(ring_reset_ns());
      end
    join
    ring_access(1'b0, ADDR_CONTROL, 32'h0, read_data, status, 1'b1);
    if (status != STATUS_OK || read_data[0] !== 1'b1)
      fail($sformatf("CONTROL after ring reset: status %0d data %h", status, read_data));
    reg_read(ADDR_HEIGHT, data);
    if (data[7:0] != 12 && data[7:0] != 14)
      fail($sformatf("HEIGHT after ring reset during its write: %0d", data[7:0]));
    reg_expect(ADDR_COUNT, count, 32'hFF, "COUNT after ring reset");
    reg_expect(ADDR_ACTIVE, active_word(1, 12, count), 32'h1_FFFF, "ACTIVE after ring reset");
    reg_expect(ADDR_SCORE, ((stim.shift_store[0] & 15) << 16) | (stim.threshold_store[0] & 32'hFFFF),
               32'h000F_FFFF, "SCORE[0] after ring reset");
    reg_write(ADDR_HEIGHT, 12);

    wait_detections(row_ns * 12.0 + 20000.0, "rows after the ring reset");
    quiet_check(1000);
    check_counters();

    // Both resets together at their minimum length in mid-traffic
    stim.features_random(12, 30);
    stim.push_frame(0, 12, count);
    rows_before = rows_done;
    while (rows_done < rows_before + 2)
      #(16.0 * clk_period_ns);
    fork
      core_reset(core_reset_ns());
      ring_reset(ring_reset_ns());
      begin
        #(3.0);
        flush_streams();
      end
    join
    stim.model.reset();
    stim.expected_feat_errors = 0;
    stim.expected_drops = 0;
    wait (rst_n === 1'b1);
    settle_after_core_reset();
    check_reset_values();

    // Stream restart: first output row of a new frame
    configure(1, 12, count);
    program_reset_templates();
    stim.features_random(6, 30);
    stim.load_features(6, FULL_WIDTH);
    stim.expect_row(0, 0, count, stim.groups_of(count));
    stim.push_template_set(count);
    stim.build_frame(0, 0, 6);
    stim.push_frame_beats();
    wait_detections(row_ns * 3.0 + 20000.0, "first row after both resets");
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // ring: register map, refusals, forwarding, commit rules
  //--------------------------------------------------------------------------------------------
  // Distinct nonzero words for every entry, different in each round
  function automatic logic [31:0] table_bias_word(int t, int round);
    return (32'(t + 1) * 32'h0001_3579 + 32'(round) * 32'h0155_5555) & 32'h03FF_FFFF;
  endfunction

  function automatic logic [31:0] table_score_word(int t, int round);
    logic [15:0] threshold;
    threshold = 16'(32'(t + 1) * 32'h0B3D) ^ (round ? 16'hFFFF : 16'h0000);
    return {12'd0, 4'(3 * t + 1 + 8 * round), threshold};
  endfunction

  // Each entry reads back what was written to it, after the whole table was written and while
  // the other entries are read. A read request carries 0 as its data word, so a read that
  // wrongly writes the entry shows as a 0 field, and the two rounds write different shifts.
  task automatic check_table_words();
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < stim.max_templates; t++) begin
        reg_write(ADDR_BIAS + 2 * t, table_bias_word(t, round));
        reg_write(ADDR_SCORE + 2 * t, table_score_word(t, round));
      end
      for (int t = 0; t < stim.max_templates; t++) begin
        reg_expect(ADDR_BIAS + 2 * t, table_bias_word(t, round), 32'h03FF_FFFF,
                   $sformatf("BIAS[%0d] in round %0d", t, round));
        reg_expect(ADDR_SCORE + 2 * t, table_score_word(t, round), 32'h000F_FFFF,
                   $sformatf("SCORE[%0d] in round %0d", t, round));
      end
    end
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] read_data;
    int status;
    ring_packet_t packet;
    bit received;
    int unmapped [8];
    start_watchdog(500000.0);

    // Reset values
    check_reset_values();
    reg_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS after reset");
    reg_expect(ADDR_BIAS + 2 * (stim.max_templates - 1), 32'h0, 32'h03FF_FFFF, "last BIAS");
    reg_expect(ADDR_SCORE + 2 * (stim.max_templates - 1), 32'h0, 32'h000F_FFFF, "last SCORE");

    // Shadow registers and range refusal
    reg_write(ADDR_CONTROL, 1);
    reg_expect(ADDR_CONTROL, 1, 32'h1, "CONTROL");
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_HEIGHT, 12);
    reg_expect(ADDR_HEIGHT, 12, 32'hFF, "HEIGHT 12");
    reg_write(ADDR_HEIGHT, 255);
    reg_write(ADDR_HEIGHT, 11, STATUS_REFUSED);
    reg_write(ADDR_HEIGHT, 0, STATUS_REFUSED);
    reg_expect(ADDR_HEIGHT, 255, 32'hFF, "HEIGHT after refused writes");
    reg_write(ADDR_COUNT, 1);
    reg_expect(ADDR_COUNT, 1, 32'hFF, "COUNT 1");
    reg_write(ADDR_COUNT, stim.max_templates);
    reg_write(ADDR_COUNT, 0, STATUS_REFUSED);
    reg_write(ADDR_COUNT, stim.max_templates + 1, STATUS_REFUSED);
    reg_expect(ADDR_COUNT, stim.max_templates, 32'hFF, "COUNT after refused writes");
    reg_expect(ADDR_ACTIVE, active_word(0, RESET_HEIGHT, stim.max_templates), 32'h1_FFFF,
               "ACTIVE after shadow writes");

    // Parameter table
    reg_write(ADDR_BIAS + 2 * 3, 32'h0200_0000);
    reg_write(ADDR_SCORE + 2 * 3, 32'h000F_8000);
    reg_write(ADDR_BIAS + 2 * (stim.max_templates - 1), 32'h01FF_FFFF);
    reg_write(ADDR_SCORE + 2 * (stim.max_templates - 1), 32'h0007_7FFF);
    reg_expect(ADDR_BIAS + 2 * 3, 32'h0200_0000, 32'h03FF_FFFF, "BIAS[3]");
    reg_expect(ADDR_SCORE + 2 * 3, 32'h000F_8000, 32'h000F_FFFF, "SCORE[3]");
    reg_expect(ADDR_BIAS + 2 * (stim.max_templates - 1), 32'h01FF_FFFF, 32'h03FF_FFFF, "last BIAS");
    reg_expect(ADDR_SCORE + 2 * (stim.max_templates - 1), 32'h0007_7FFF, 32'h000F_FFFF, "last SCORE");
    check_table_words();

    // Unmapped addresses
    unmapped = '{'h007, 'h00B, 'h00F, 'h100, 'h3FF, 'h400 + 2 * stim.max_templates,
                 'h401 + 2 * stim.max_templates, 'hFFFF};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, STATUS_UNMAPPED);
      reg_write(unmapped[i], 32'h1, STATUS_UNMAPPED);
    end

    // Forwarding: requests with a hop count and responses pass on
    for (int hop = 1; hop <= 15; hop += 7) begin
      ring_packets.delete();
      ring_send(ring_header(1'b0, 1'b1, hop, 0, ADDR_CONTROL), 32'h1);
      ring_receive(packet, received, 20);
      if (!received)
        fail($sformatf("request with hop %0d not forwarded", hop));
      else if (packet.header !== ring_header(1'b0, 1'b1, hop - 1, 0, ADDR_CONTROL) ||
               packet.data !== 32'h1)
        fail($sformatf("request with hop %0d forwarded as %h %h", hop, packet.header,
                       packet.data));
      else if (ring_latency > 3)
        fail($sformatf("forwarding took %0d ring_clk cycles", ring_latency));
    end
    ring_packets.delete();
    ring_send(ring_header(1'b1, 1'b0, 5, 2, ADDR_COUNT), 32'hDEAD_BEEF);
    ring_receive(packet, received, 20);
    if (!received || packet.header !== ring_header(1'b1, 1'b0, 5, 2, ADDR_COUNT) ||
        packet.data !== 32'hDEAD_BEEF)
      fail("response packet not forwarded unchanged");
    repeat (10) @(posedge ring_clk);
    if (ring_packets.size() != 0)
      fail("extra packets after forwarding");
    reg_expect(ADDR_CONTROL, 0, 32'h1, "CONTROL untouched by forwarded writes");

    // Request during core reset
    fork
      core_reset(core_reset_ns() + 60.0);
      begin
        repeat (6) @(posedge ring_clk);
        ring_access(1'b1, ADDR_CONTROL, 32'h1, read_data, status);
        if (status != STATUS_IN_RESET)
          fail($sformatf("write during core reset: status %0d", status));
        else if (ring_latency > 6)
          fail($sformatf("answer during core reset took %0d ring_clk cycles", ring_latency));
      end
    join
    settle_after_core_reset();
    check_reset_values();

    // Counters clear on write
    stim.feature_queue.push_back({128'h5, 1'b0, 2'b00});
    stim.feature_queue.push_back({128'h6, 1'b1, 2'b00});
    wait_features_taken(10000.0);
    reg_expect(ADDR_FEAT_ERRORS, 1, 32'hFFFF, "FEAT_ERRORS after stray beats");
    reg_write(ADDR_FEAT_ERRORS, 32'h0);
    reg_expect(ADDR_FEAT_ERRORS, 0, 32'hFFFF, "FEAT_ERRORS after clear");

    // Mid-frame configuration
    test_ring_frames();
    check_counters();
  endtask

  // Frames A (disabled) then B (enabled, HEIGHT 13): a partial update never applies, COMMIT
  // during a frame applies at the next full-scale frame, the half-scale frame keeps the old set
  task automatic test_ring_frames();
    int count;
    longint taken;
    count = 2;
    stim.weights_random(0, count - 1);
    stim.load_weights();
    for (int t = 0; t < count; t++)
      program_template(t, 0, 8, stim.threshold_for(t, 0, 8, 1.5));
    configure(0, 12, count);

    // Frame 1, disabled
    stim.features_random(12, 0);
    taken = feature_beats_taken;
    stim.build_frame(0, 0, 12);
    stim.push_frame_beats();
    wait (feature_beats_taken > taken + 10);
    reg_expect(ADDR_ACTIVE, active_word(0, 12, count), 32'h1_FFFF, "ACTIVE in frame 1");
    reg_expect(ADDR_COMMIT, 0, 32'h1, "COMMIT after frame 1 start");
    reg_write(ADDR_CONTROL, 1);
    reg_expect(ADDR_CONTROL, 1, 32'h1, "CONTROL shadow");
    reg_expect(ADDR_ACTIVE, active_word(0, 12, count), 32'h1_FFFF, "ACTIVE after partial update");

    // Frame 2, still disabled
    taken = feature_beats_taken;
    stim.push_frame_beats();
    wait (feature_beats_taken > taken + 12 * FULL_WIDTH + 10);
    reg_expect(ADDR_ACTIVE, active_word(0, 12, count), 32'h1_FFFF,
               "ACTIVE in frame 2, partial update without commit");
    reg_write(ADDR_HEIGHT, 13);
    reg_write(ADDR_COMMIT, 1);
    reg_expect(ADDR_COMMIT, 1, 32'h1, "COMMIT armed in frame 2");

    // Half-scale frame of the same picture keeps the disabled set
    stim.build_frame(1, 0, 6);
    taken = feature_beats_taken;
    stim.push_frame_beats();
    wait (feature_beats_taken > taken + 10);
    reg_expect(ADDR_ACTIVE, active_word(0, 12, count), 32'h1_FFFF, "ACTIVE in the half frame");
    reg_expect(ADDR_COMMIT, 1, 32'h1, "COMMIT still armed in the half frame");
    wait_features_taken(100000.0);
    #(2000.0 * clk_period_ns);
    if (detections_seen != 0)
      fail("detections from disabled frames");

    // Frame 3 takes the new set; its first row is checked and the frame is left open
    stim.features_random(12, 20);
    stim.load_features(12, FULL_WIDTH);
    stim.expect_row(0, 0, count, stim.groups_of(count));
    stim.push_template_set(count);
    stim.build_frame(0, 0, 6);
    taken = feature_beats_taken;
    stim.push_frame_beats();
    wait (feature_beats_taken > taken + 10);
    reg_expect(ADDR_ACTIVE, active_word(1, 13, count), 32'h1_FFFF, "ACTIVE in frame 3");
    reg_expect(ADDR_COMMIT, 0, 32'h1, "COMMIT after frame 3 start");
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS in frame 3");

    // Parameter table refused while busy
    reg_write(ADDR_BIAS, 32'h0000_1234, STATUS_REFUSED);
    reg_write(ADDR_SCORE + 2, 32'h0000_0001, STATUS_REFUSED);
    reg_expect(ADDR_BIAS, 32'h0, 32'h03FF_FFFF, "BIAS[0] after refused write");
    reg_expect(ADDR_SCORE + 2, ((stim.shift_store[1] & 15) << 16) | (stim.threshold_store[1] & 32'hFFFF),
               32'h000F_FFFF, "SCORE[1] after refused write");
    wait_detections(30.0 * 576.0 * clk_period_ns * 4.0 + 20000.0, "frame 3 row 0");
  endtask

  //--------------------------------------------------------------------------------------------
  // suppress: directed rows through single-weight templates
  //--------------------------------------------------------------------------------------------
  task automatic test_suppress();
    int count;
    count = 3;
    start_watchdog(7.0 * real'(stim.groups_of(count)) * 30.0 * 576.0 * clk_period_ns * 3.0 + 200000.0);

    // Score of template t at (x, y) is feature byte c = t of cell (x, y)
    for (int t = 0; t < count; t++) begin
      stim.weights_single(t, stim.element_of(0, 0, t), 1);
      program_template(t, 0, 0, 1);
    end
    stim.load_weights();
    configure(1, 12, count);
    stim.features_clear();

    // Row 0: full kept list, then a candidate that overlaps only the evicted entry
    for (int i = 0; i < 17; i++)
      stim.feature_store[0][3 * i][0] = 8'(200 - i);
    stim.feature_store[0][1][0] = 8'd100;

    // Row 1: equal scores, lower ID first, then lower x, cut at 32
    for (int i = 0; i < 40; i++)
      stim.feature_store[1][60 + 2 * i][1] = 8'd50;
    stim.feature_store[1][200][0] = 8'd50;
    stim.feature_store[1][150][2] = 8'd50;

    // Row 2 has no candidate, row 3 exactly one
    stim.feature_store[3][100][2] = 8'd77;

    // Row 4: the last candidate in order is suppressed
    stim.feature_store[4][20][0] = 8'd95;
    stim.feature_store[4][170][0] = 8'd90;
    stim.feature_store[4][171][1] = 8'd80;

    // Rows 5 and 6: 256 and 257 candidates
    for (int x = 0; x < 235; x++) begin
      stim.feature_store[5][x][0] = 8'($urandom_range(255, 1));
      stim.feature_store[6][x][0] = 8'($urandom_range(255, 1));
    end
    for (int x = 0; x < 21; x++)
      stim.feature_store[5][x][1] = 8'($urandom_range(255, 1));
    for (int x = 213; x < 235; x++)
      stim.feature_store[6][x][1] = 8'($urandom_range(255, 1));

    stim.push_frame(0, 12, count);
    while (rows_done < 6)
      #(16.0 * clk_period_ns);
    reg_expect(ADDR_CAND_DROPS, 0, 32'hFFFF, "CAND_DROPS after the 256-candidate row");
    wait_detections(4.0 * real'(stim.groups_of(count)) * 30.0 * 576.0 * clk_period_ns * 3.0,
                    "suppress rows");
    quiet_check(1000);
    if (stim.expected_drops != 1)
      fail($sformatf("model dropped %0d candidates, the test expects 1", stim.expected_drops));
    check_counters();
    reg_write(ADDR_CAND_DROPS, 32'h0);
    reg_expect(ADDR_CAND_DROPS, 0, 32'hFFFF, "CAND_DROPS after clear");
  endtask

  //--------------------------------------------------------------------------------------------
  // templates: faults in the template stream, T = 1, R + 1 and 16R
  //--------------------------------------------------------------------------------------------
  task automatic half_frame_with_set(int count, int fault, int fault_group, int groups_done);
    stim.features_random(6, 20);
    stim.load_features(6, HALF_WIDTH);
    stim.expect_row(0, 1, count, groups_done);
    stim.push_template_set(count, fault, fault_group);
    stim.build_frame(1, 0, 6);
    stim.push_frame_beats();
  endtask

  task automatic test_templates();
    int count;
    real half_row_ns;
    half_row_ns = 15.0 * 576.0 * clk_period_ns;
    start_watchdog(half_row_ns * (1.0 + 10.0 + real'(stim.groups_of(stim.max_templates))) * 3.0 +
                   400000.0);

    stim.weights_random(0, stim.max_templates - 1);
    stim.load_weights();
    program_random_templates(stim.max_templates, 6, 10, 1.0, 3.0);

    // T = 1
    configure(1, 12, 1);
    stim.push_stub_frame();
    half_frame_with_set(1, TEMPLATE_CLEAN, 0, 1);
    wait_detections(half_row_ns * 4.0 + 20000.0, "T = 1");

    // T = R + 1 with faults
    count = stim.template_rows + 1;
    configure(1, 12, count);
    stim.push_stub_frame();
    half_frame_with_set(count, TEMPLATE_DROP_LAST, 1, 1);
    half_frame_with_set(count, TEMPLATE_EARLY_LAST, 0, 0);
    half_frame_with_set(count, TEMPLATE_CLEAN, 0, 2);
    half_frame_with_set(count, TEMPLATE_NO_MARK, 0, 0);
    half_frame_with_set(count, TEMPLATE_CLEAN, 0, 2);
    stim.expected_tmpl_errors += 3;
    wait_detections(half_row_ns * 2.0 * 5.0 * 3.0 + 40000.0, "T = R + 1 with faults");
    reg_expect(ADDR_TMPL_ERRORS, stim.expected_tmpl_errors, 32'hFFFF, "TMPL_ERRORS after faults");

    // T = 16R
    configure(1, 12, stim.max_templates);
    stim.push_stub_frame();
    half_frame_with_set(stim.max_templates, TEMPLATE_CLEAN, 0, stim.groups_of(stim.max_templates));
    wait_detections(half_row_ns * real'(stim.groups_of(stim.max_templates)) * 3.0 + 40000.0, "T = 16R");
    quiet_check(1000);
    check_counters();
    reg_write(ADDR_TMPL_ERRORS, 32'h0);
    reg_expect(ADDR_TMPL_ERRORS, 0, 32'hFFFF, "TMPL_ERRORS after clear");
  endtask


  task automatic test_frames();
    int count;
    int cut;
    real row_ns;
    count = stim.template_rows;
    row_ns = 30.0 * 576.0 * clk_period_ns;
    start_watchdog(row_ns * 16.0 * 3.0 + 300000.0);

    // Template t follows channel t; random weights elsewhere would hide the placement
    for (int t = 0; t < count; t++) begin
      stim.weights_single(t, stim.element_of(0, 0, t), 1);
      program_template(t, 0, 0, 1);
    end
    stim.load_weights();
    configure(1, 12, count);
    det_ready_percent = 100;

    // Full-scale frame: same x in rows 0, 5 and 6, candidates in the last pass of every row
    stim.features_clear();
    stim.feature_store[0][40][0] = 8'd120;
    stim.feature_store[5][40][0] = 8'd110;
    stim.feature_store[6][40][0] = 8'd130;
    for (int y = 0; y < 7; y++) begin
      stim.feature_store[y][234][0] = 8'(10 + y);
      stim.feature_store[y][232][1 % count] = 8'(20 + y);
      stim.feature_store[y][8 * y + 3][0] = 8'(60 + y);
    end
    stim.push_frame(0, 12, count);

    // Two half-scale frames at the same x
    stim.features_clear();
    stim.feature_store[0][40][0] = 8'd100;
    stim.feature_store[0][114][0] = 8'd99;
    stim.feature_store[0][113][1 % count] = 8'd98;
    stim.push_frame(1, 6, count);
    stim.features_clear();
    stim.feature_store[0][40][0] = 8'd101;
    stim.feature_store[0][41][1 % count] = 8'd102;
    stim.push_frame(1, 6, count);

    // Beats outside a frame
    stim.feature_queue.push_back({128'h11, 1'b0, 2'b10});
    stim.feature_queue.push_back({128'h12, 1'b0, 2'b10});
    stim.feature_queue.push_back({128'h13, 1'b1, 2'b10});
    stim.expected_feat_errors++;

    // Early tlast in row 2 of a half-scale frame
    stim.features_random(6, 50);
    stim.build_frame(1, 0, 6);
    cut = 2 * HALF_WIDTH + 50;
    stim.frame_beats[cut].last = 1'b1;
    while (stim.frame_beats.size() > cut + 1)
      void'(stim.frame_beats.pop_back());
    stim.push_frame_beats();
    stim.expected_feat_errors++;

    // Missing tlast at the end of row 3 of a half-scale frame
    stim.build_frame(1, 0, 6);
    cut = 4 * HALF_WIDTH - 1;
    stim.frame_beats[cut].last = 1'b0;
    while (stim.frame_beats.size() > cut + 1)
      void'(stim.frame_beats.pop_back());
    stim.push_frame_beats();
    stim.expected_feat_errors++;

    // Full-scale frame cut by a start mark in the middle of row 7
    stim.features_random(12, 95);
    stim.expect_cut_frame(0, 7, count);
    stim.build_frame(0, 0, 12);
    while (stim.frame_beats.size() > 7 * FULL_WIDTH + 100)
      void'(stim.frame_beats.pop_back());
    stim.push_frame_beats();
    stim.expected_feat_errors++;
    stim.features_random(6, 95);
    stim.expect_cut_frame(1, 6, count);
    stim.build_frame(1, 0, 6);
    stim.push_frame_beats();

    // Complete half-scale frame
    stim.features_random(6, 95);
    stim.push_frame(1, 6, count);

    // Full-scale frame cut by a start mark at the first cell of row 6
    stim.features_random(12, 95);
    stim.expect_cut_frame(0, 6, count);
    stim.build_frame(0, 0, 6);
    stim.push_frame_beats();
    stim.expected_feat_errors++;
    stim.features_random(6, 95);
    stim.push_frame(1, 6, count);

    wait_detections(row_ns * 16.0 * 2.0 + 50000.0, "frames");
    quiet_check(1000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // score: saturation at the extreme sum and bias, rounding ties
  //--------------------------------------------------------------------------------------------
  task automatic test_score();
    int count;
    int shifts [8];
    int k;
    int tie;
    int bias;
    int place;
    count = 8;
    shifts = '{0, 1, 2, 4, 8, 12, 15, 0};
    start_watchdog(7.0 * real'(stim.groups_of(count)) * 30.0 * 576.0 * clk_period_ns * 3.0 +
                   real'((stim.max_templates + 28) / 29 * stim.groups_of(stim.max_templates)) *
                   15.0 * 576.0 * clk_period_ns * 3.0 + 300000.0);

    // Template 0: every weight -128 with bias -2^25 and shift 0
    for (int e = 0; e < ELEMENTS; e++)
      stim.weight_store[0][e] = -8'sd128;
    program_template(0, -(1 << 25), 0, -32768);

    // Templates 1 to 6: feature byte of cell (x + 0, y + 5) minus that of (x, y + 4), channel t,
    // so the all-255 block of rows 0 to 5 cancels and only placed bytes count
    for (int t = 1; t < 7; t++) begin
      stim.weights_single(t, stim.element_of(5, 0, t), 1);
      stim.weight_store[t][stim.element_of(4, 0, t)] = -8'sd1;
      k = (t % 2) ? -7 : 5;
      tie = k * (1 << shifts[t]) + ((shifts[t] > 0) ? (1 << (shifts[t] - 1)) : 0);
      bias = tie - 128;
      program_template(t, bias, shifts[t], k + 1);
    end

    // Template 7: positive saturation with shift 0
    stim.weights_single(7, stim.element_of(5, 0, 7), 1);
    stim.weight_store[7][stim.element_of(4, 0, 7)] = -8'sd1;
    program_template(7, 32667, 0, 32760);
    stim.load_weights();
    configure(1, 12, count);

    stim.features_clear();
    for (int r = 0; r < 6; r++)
      for (int x = 0; x < 6; x++)
        for (int c = 0; c < CHANNELS; c++)
          stim.feature_store[r][x][c] = 8'd255;

    // Placed bytes for output rows 1 to 6 sit in feature rows 6 to 11. The columns alternate
    // between rows, so that the subtracted row above never holds bytes at the same place.
    for (int y = 1; y < 7; y++)
      for (int t = 1; t < 8; t++) begin
        place = 20 + 30 * (t - 1) + 10 * (y % 2);
        if (t == 7) begin
          stim.feature_store[y + 5][place][t] = 8'd95;
          stim.feature_store[y + 5][place + 3][t] = 8'd100;
          stim.feature_store[y + 5][place + 6][t] = 8'(150 + y);
        end
        else if (y < 4) begin
          stim.feature_store[y + 5][place][t] = 8'd127;
          stim.feature_store[y + 5][place + 3][t] = 8'd128;
          stim.feature_store[y + 5][place + 6][t] = 8'd129;
        end
        else begin
          stim.feature_store[y + 5][place][t] = 8'($urandom_range(160, 100));
          stim.feature_store[y + 5][place + 3][t] = 8'($urandom_range(160, 100));
          stim.feature_store[y + 5][place + 6][t] = 8'($urandom_range(160, 100));
        end
      end
    stim.push_frame(0, 12, count);
    wait_detections(7.0 * real'(stim.groups_of(count)) * 30.0 * 576.0 * clk_period_ns * 2.0,
                    "score rows");
    quiet_check(1000);
    check_counters();
    score_bias_bits();
  endtask

  // Every template at T = 16R with shift 0 and an unsaturated score, so that any inverted
  // bias bit changes its detection. A low bit moves the score and a high one saturates it.
  // Template t = 16i + c has weight 1 on channel c at (0, 0) and at (i / 3, i % 3 + 1), and
  // its threshold is its score on a pair of equal bytes at that offset. Pairs of one channel
  // lie at least 7 cells apart, so each template is a candidate at its own place only.
  task automatic score_bias_bits();
    int count;
    int rows;
    int y;
    int x;
    int dy;
    int dx;
    int level;
    int bias;
    int first;
    int seen [];
    logic [63:0] word;
    count = stim.max_templates;
    rows = (count + 28) / 29;
    wait_not_busy(20000.0);

    for (int t = 0; t < count; t++) begin
      dy = t / 16 / 3;
      dx = t / 16 % 3 + 1;
      stim.weights_single(t, stim.element_of(0, 0, t % 16), 1);
      stim.weight_store[t][stim.element_of(dy, dx, t % 16)] = 8'sd1;
      level = 100 + t % 50;
      case (t % 4)
        0: bias = 32'h5555;
        1: bias = ~32'h5555;
        2: bias = 1 << (t % 15);
        default: bias = ~(1 << (t % 15));
      endcase
      program_template(t, bias, 0, 2 * level + bias);
    end
    stim.load_weights();
    configure(1, 2 * (rows + 5), count);
    stim.push_stub_frame();

    // Template t in output row t / 29, at x = 4 (t % 29) shifted by 2 in odd rows
    stim.features_clear();
    for (int t = 0; t < count; t++) begin
      y = t / 29;
      x = 4 * (t % 29) + 2 * (y % 2);
      dy = t / 16 / 3;
      dx = t / 16 % 3 + 1;
      stim.feature_store[y][x][t % 16] = 8'(100 + t % 50);
      stim.feature_store[y + dy][x + dx][t % 16] = 8'(100 + t % 50);
    end
    first = stim.expected_queue.size();
    stim.push_frame(1, rows + 5, count);

    // Each template once in the expected words, below saturation
    seen = new[count];
    for (int i = first; i < stim.expected_queue.size(); i++) begin
      word = stim.expected_queue[i][63:0];
      if (!word[41] && word[23:16] < count && word[15:0] != 16'h7FFF && word[15:0] != 16'h8000)
        seen[word[23:16]]++;
    end
    foreach (seen[t])
      if (seen[t] != 1)
        fail($sformatf("bias case: template %0d expected %0d times unsaturated", t, seen[t]));

    wait_detections(real'(rows * stim.groups_of(count)) * 15.0 * 576.0 * clk_period_ns * 2.0 +
                    50000.0, "bias rows");
    quiet_check(1000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // stall: detection port held low for longer than two rows take
  //--------------------------------------------------------------------------------------------
  task automatic test_stall();
    int count;
    real half_row_ns;
    count = stim.template_rows;
    half_row_ns = 15.0 * 576.0 * clk_period_ns;
    start_watchdog(half_row_ns * 8.0 * 3.0 + 150000.0);

    stim.weights_random(0, count - 1);
    stim.load_weights();
    program_random_templates(count, 5, 9, 0.3, 2.0);
    configure(1, 12, count);
    stim.push_stub_frame();

    // Long stall while four rows arrive
    det_stall = 1'b1;
    for (int f = 0; f < 4; f++) begin
      stim.features_random(6, 10);
      stim.push_frame(1, 6, count);
    end
    #(20000.0);
    if (rows_done != 0)
      fail("rows left the detection port while det_tready was low");
    det_stall = 1'b0;
    det_ready_percent = 60;
    wait_detections(half_row_ns * 4.0 * 3.0 + 20000.0, "rows after the long stall");

    // Stall across the end of a frame, with the block otherwise idle
    det_stall = 1'b1;
    stim.features_random(6, 10);
    stim.push_frame(1, 6, count);
    wait_features_taken(half_row_ns * 3.0);
    #(half_row_ns * 2.0 + 5000.0);
    det_stall = 1'b0;
    wait_detections(20000.0, "row held at the end of a frame");
    quiet_check(2000);
    stall_into_array(count, half_row_ns);
    check_counters();
  endtask

  // Backpressure that reaches the array. Single-weight templates at shift 0 and threshold 1
  // make every sum a score, so a sum that changes while a pass waits at its last element
  // shows as a detection. An empty row is queued ahead of a row of twelve detections, so that
  // the detection FIFO fills up behind a word with det_tlast.
  task automatic stall_into_array(int count, real half_row_ns);
    int rows_before;
    wait_not_busy(20000.0);
    for (int t = 0; t < count; t++) begin
      stim.weights_single(t, stim.element_of(0, 0, t), 1);
      program_template(t, 0, 0, 1);
    end
    stim.load_weights();
    rows_before = rows_done;
    det_stall = 1'b1;

    // Empty row, then twelve detections apart
    stim.features_clear();
    stim.push_frame(1, 6, count);
    for (int i = 0; i < 12; i++)
      stim.feature_store[0][24 + 8 * i][i % count] = 8'(200 - i);
    stim.push_frame(1, 6, count);

    // Rows computed while the scorer waits, each with one detection away from the first block
    for (int f = 0; f < 4; f++) begin
      stim.features_clear();
      stim.feature_store[0][60 + 10 * f][f % count] = 8'(33 + f);
      stim.push_frame(1, 6, count);
    end
    #(half_row_ns * 5.0);
    if (rows_done != rows_before)
      fail("rows left the detection port while det_tready was low");
    det_stall = 1'b0;
    wait_detections(half_row_ns * 3.0 + 20000.0, "rows after the stall into the array");
    quiet_check(2000);
  endtask

  //--------------------------------------------------------------------------------------------
  // config: new set committed while the previous frame is still correlated
  //--------------------------------------------------------------------------------------------
  task automatic test_config();
    int new_count;
    real half_row_ns;
    longint taken;
    new_count = 8;
    half_row_ns = 15.0 * 576.0 * clk_period_ns;
    start_watchdog(half_row_ns * real'(stim.groups_of(stim.max_templates)) * 3.0 +
                   8.0 * 2.0 * half_row_ns * real'(stim.groups_of(new_count)) * 3.0 + 400000.0);

    stim.weights_random(0, stim.max_templates - 1);
    stim.load_weights();
    program_random_templates(stim.max_templates, 6, 10, 1.5, 3.0);
    configure(1, 12, stim.max_templates);
    stim.push_stub_frame();

    // Old frame at T = 16R
    stim.features_random(6, 10);
    stim.push_frame(1, 6, stim.max_templates);
    wait (template_beats_taken > 0);

    // Two writes and a commit while the old row is in flight
    reg_write(ADDR_HEIGHT, 13);
    reg_expect(ADDR_ACTIVE, active_word(1, 12, stim.max_templates), 32'h1_FFFF, "ACTIVE after HEIGHT");
    reg_write(ADDR_COUNT, new_count);
    reg_expect(ADDR_ACTIVE, active_word(1, 12, stim.max_templates), 32'h1_FFFF, "ACTIVE after COUNT");
    reg_write(ADDR_COMMIT, 1);
    reg_expect(ADDR_COMMIT, 1, 32'h1, "COMMIT armed");
    reg_expect(ADDR_ACTIVE, active_word(1, 12, stim.max_templates), 32'h1_FFFF, "ACTIVE after COMMIT");
    if (rows_done != 0)
      fail("old row ended before the new set was armed; the test lost its overlap");

    // New full-scale frame at HEIGHT 13 and T = 8
    stim.features_random(13, 10);
    taken = feature_beats_taken;
    stim.push_frame(0, 13, new_count);
    wait (feature_beats_taken > taken + 6 * HALF_WIDTH + 10);
    reg_expect(ADDR_ACTIVE, active_word(1, 13, new_count), 32'h1_FFFF, "ACTIVE in the new frame");
    reg_expect(ADDR_COMMIT, 0, 32'h1, "COMMIT after the new frame start");
    wait_detections(half_row_ns * real'(stim.groups_of(stim.max_templates)) * 3.0 +
                    8.0 * 2.0 * half_row_ns * real'(stim.groups_of(new_count)) * 3.0, "config rows");
    quiet_check(1000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // queue: template events held back while the array computes, two in the event queue at once
  //--------------------------------------------------------------------------------------------
  // Set of one row with its own random weights, cut after keep beats, then the model's row
  function automatic void queue_row(int y, int count, int keep, bit mark_last, int groups_done);
    int first;
    stim.weights_random(0, count - 1);
    stim.load_weights();
    stim.expect_row(y, 1, count, groups_done);
    first = stim.template_queue.size();
    stim.push_template_set(count);
    while (stim.template_queue.size() > first + keep)
      void'(stim.template_queue.pop_back());
    if (mark_last)
      stim.template_queue.push_back({64'h0, 1'b1, 1'b1});
  endfunction

  // A group of the running row cannot be done before its passes are, so no bank is free for the
  // next group until then
  function automatic longint passes_end(longint last_beat);
    return template_taken_cycle[last_beat] + 15 * 576;
  endfunction

  task automatic test_queue();
    int count;
    int group;
    longint marked;
    longint held;
    real half_row_ns;
    count = 2 * stim.template_rows;
    group = 72 * stim.template_rows;
    half_row_ns = 15.0 * 576.0 * clk_period_ns;
    start_watchdog(half_row_ns * 8.0 * 3.0 + 200000.0);
    template_log = 1'b1;

    stim.weights_random(0, count - 1);
    for (int t = 0; t < count; t++)
      program_score(t, 8, stim.threshold_for(t, 0, 8, 2.0));
    configure(1, 14, count);
    stim.push_stub_frame();

    // Frame 1. Row 0 fails in group 1 on a set mark with tlast, while its group 0 is computed.
    // Row 1 takes the next set, which a set mark cuts in group 0, and that mark starts the set
    // of frame 2's row 0 before any row is granted for it. Two aborts then wait in the queue.
    stim.features_random(7, 10);
    stim.load_features(7, HALF_WIDTH);
    queue_row(0, count, group + 300, 1'b1, 1);
    queue_row(1, count, 100, 1'b0, 0);
    stim.build_frame(1, 0, 7);
    stim.push_frame_beats();
    stim.expected_tmpl_errors += 2;
    marked = group + 401;

    // Frame 2, streamed later. Row 0 fails in group 1 while its group 0 is computed, and row 1's
    // group 0 is written behind that abort, so a group and an abort wait in the queue.
    stim.features_random(7, 10);
    stim.load_features(7, HALF_WIDTH);
    queue_row(0, count, group + 200, 1'b1, 1);
    queue_row(1, count, 2 * group, 1'b0, 2);
    stim.build_frame(1, 0, 7);
    stim.expected_tmpl_errors += 1;

    // Frame 1 out. No row is pending for the marked set, so no beat after its mark is taken.
    while (rows_done < 2)
      #(16.0 * clk_period_ns);
    held = marked + 1;
    if (template_beats_taken != held)
      fail($sformatf("frame 1: %0d template beats taken, expected %0d", template_beats_taken, held));
    else if (template_taken_cycle[marked] >= passes_end(group - 1))
      fail("frame 1: the second abort came after row 0's passes; the test lost its overlap");
    repeat (2000) @(negedge clk);
    if (template_beats_taken != held || tmpl_tvalid !== 1'b1)
      fail($sformatf("frame 1: %0d template beats taken with no row pending, %0d expected",
                     template_beats_taken, held));
    stim.push_frame_beats();

    // Frame 2 out. Row 1's group 1 needs the bank of row 0's group 0.
    wait_detections(half_row_ns * 6.0 * 3.0, "queue rows");
    if (template_beats_taken != marked + 3 * group + 201)
      fail($sformatf("frame 2: %0d template beats taken in all, expected %0d",
                     template_beats_taken, marked + 3 * group + 201));
    else begin
      if (template_taken_cycle[marked + 2 * group + 200] >= passes_end(marked + group - 1))
        fail("frame 2: row 1's group 0 came after row 0's passes; the test lost its overlap");
      if (template_taken_cycle[marked + 2 * group + 201] < passes_end(marked + group - 1))
        fail($sformatf("frame 2: row 1's group 1 taken in cycle %0d, before row 0's passes end in %0d",
                       template_taken_cycle[marked + 2 * group + 201],
                       passes_end(marked + group - 1)));
    end
    quiet_check(1000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------------------------
  bit started = 1'b0;

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ring_trace = $test$plusargs("ring_trace");
    startup();
    started = 1'b1;
    if (!(test_name inside {"workload", "idle", "random", "resets", "ring", "suppress", "templates", "frames", "score", "stall", "config", "queue"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process for each test keeps the simulator's code for each of them apart
  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_idle
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin : run_random
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_ring
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin : run_suppress
    wait (started);
    if (test_name == "suppress") begin
      test_suppress();
      finish_run();
    end
  end

  initial begin : run_templates
    wait (started);
    if (test_name == "templates") begin
      test_templates();
      finish_run();
    end
  end

  initial begin : run_frames
    wait (started);
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

  initial begin : run_score
    wait (started);
    if (test_name == "score") begin
      test_score();
      finish_run();
    end
  end

  initial begin : run_stall
    wait (started);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin : run_queue
    wait (started);
    if (test_name == "queue") begin
      test_queue();
      finish_run();
    end
  end

  initial begin : run_config
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

endmodule
