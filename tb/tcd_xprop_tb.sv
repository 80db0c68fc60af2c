// Reset of the RTL from an unknown start, in four states
`timescale 1ns/1ps

module tcd_xprop_tb;

  localparam real CLK_PERIOD = 0.66667;
  localparam real RING_PERIOD = 5.0;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         feat_tready;
  wire         tmpl_tready;
  wire         det_tvalid;
  wire         det_tlast;
  wire  [63:0] det_tdata;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [15:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // No stream: every valid is low and the data is left unknown
  tcd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .feat_tvalid    (1'b0),
    .feat_tready    (feat_tready),
    .feat_tdata     ('x),
    .feat_tuser     ('x),
    .feat_tlast     (1'bx),
    .tmpl_tvalid    (1'b0),
    .tmpl_tready    (tmpl_tready),
    .tmpl_tdata     ('x),
    .tmpl_tuser     ('x),
    .tmpl_tlast     (1'bx),
    .det_tvalid     (det_tvalid),
    .det_tready     (1'b1),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  int  failures = 0;
  int  core_checks = 0;
  int  ring_checks = 0;
  int  unknown_at_start = 0;
  bit  core_checks_on = 0;
  bit  ring_checks_on = 0;

  task automatic fail(input string what);
    if (failures < 20) $display("XPROP FAIL at %0.3f ns: %s", $realtime, what);
    failures++;
  endtask

  // Core outputs, sampled between clk edges
  always @(negedge clk) begin
    if (core_checks_on) begin
      core_checks++;
      if ($isunknown(feat_tready)) fail($sformatf("feat_tready is %b", feat_tready));
      if ($isunknown(tmpl_tready)) fail($sformatf("tmpl_tready is %b", tmpl_tready));
      if ($isunknown(det_tvalid)) fail($sformatf("det_tvalid is %b", det_tvalid));
      if ($isunknown(det_tlast)) fail($sformatf("det_tlast is %b", det_tlast));
      if (det_tvalid === 1'b1 && $isunknown(det_tdata)) fail($sformatf("det_tdata is %h", det_tdata));
    end
  end

  // Ring outputs, sampled between ring_clk edges
  always @(negedge ring_clk) begin
    if (ring_checks_on) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is %h", ring_out_data));
      end
    end
  end

  initial begin
    // The start state must be unknown, or the test shows nothing
    @(negedge clk);
    unknown_at_start = $isunknown(feat_tready) + $isunknown(tmpl_tready) + $isunknown(det_tvalid)
                     + $isunknown(det_tlast) + $isunknown(ring_out_valid);
    $display("control outputs unknown before reset takes effect: %0d of 5", unknown_at_start);
    if (unknown_at_start == 0) fail("no control output starts unknown");
  end

  // Both resets at their minimum length, then released on their own clocks
  initial begin
    fork
      begin
        fork
          repeat (32) @(posedge clk);
          repeat (4) @(posedge ring_clk);
        join
        @(posedge clk);
        #(CLK_PERIOD / 5.0);
        rst_n = 1'b1;
        core_checks_on = 1'b1;
      end
      begin
        fork
          repeat (4) @(posedge ring_clk);
          repeat (8) @(posedge clk);
        join
        @(posedge ring_clk);
        #(RING_PERIOD / 5.0);
        ring_rst_n = 1'b1;
        ring_checks_on = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    $display("checked %0d clk and %0d ring_clk samples after reset", core_checks, ring_checks);
    if (core_checks < RUN_CYCLES || ring_checks < RUN_CYCLES * CLK_PERIOD / RING_PERIOD - 2) begin
      fail("too few samples checked");
    end
    if (failures == 0) begin
      $display("XPROP PASS");
      $finish;
    end
    $display("XPROP FAIL: %0d failures", failures);
    $fatal(1);
  end

endmodule
