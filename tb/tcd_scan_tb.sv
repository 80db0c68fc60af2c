// Scan shift test of the routed netlist
`timescale 1ns/1ps

module tcd_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 3000;
  localparam int MAX_DELAY = 2800;
  localparam int CYCLES = PATTERN + MAX_DELAY;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         feat_tready;
  wire         tmpl_tready;
  wire         det_tvalid;
  wire         det_tlast;
  wire  [63:0] det_tdata;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks come from one source, in phase
  tcd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (ring_rst_n),
    .feat_tvalid    (1'b0),
    .feat_tready    (feat_tready),
    .feat_tdata     (128'd0),
    .feat_tuser     (2'd0),
    .feat_tlast     (1'b0),
    .tmpl_tvalid    (1'b0),
    .tmpl_tready    (tmpl_tready),
    .tmpl_tdata     (64'd0),
    .tmpl_tuser     (1'b0),
    .tmpl_tlast     (1'b0),
    .det_tvalid     (det_tvalid),
    .det_tready     (1'b0),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit   shifted [CHAINS][PATTERN];
  logic observed [CHAINS][CYCLES];
  int   expected_length [CHAINS];
  int   failures = 0;

  // Chain lengths from the stitching report
  task automatic read_report(input string path);
    int file;
    int chain;
    int flops;
    string line;
    bit header_seen = 0;

    foreach (expected_length[c]) expected_length[c] = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open the chain report %s", path);
      failures++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1) continue;
      if (!header_seen) begin
        header_seen = 1;
        if (line.substr(0, 4) != "chain") begin
          $display("SCAN FAIL: chain report has no header: %s", line);
          failures++;
        end
        continue;
      end
      if ($sscanf(line, "%d %d", chain, flops) != 2 || chain < 0 || chain >= CHAINS
          || expected_length[chain] != -1) begin
        $display("SCAN FAIL: unparsed line in the chain report: %s", line);
        failures++;
        continue;
      end
      expected_length[chain] = flops;
    end
    $fclose(file);
    foreach (expected_length[c]) begin
      if (expected_length[c] < 1) begin
        $display("SCAN FAIL: chain %0d missing from the chain report", c);
        failures++;
      end
    end
  endtask

  // A 31-bit LFSR per chain, each with its own seed
  task automatic make_patterns();
    logic [30:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 31'h1234567 + 31'(c) * 31'h9e3779b;
      for (int k = 0; k < PATTERN; k++) begin
        shifted[c][k] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // True when the output, delayed by delay, matches the pattern over its whole length
  function automatic bit returns_pattern(int c, int delay, bit inverted);
    for (int k = 0; k < PATTERN; k++) begin
      if (observed[c][k + delay] !== (shifted[c][k] ^ inverted)) return 0;
    end
    return 1;
  endfunction

  initial begin
    string report;
    int found_delay;
    bit found_inverted;
    bit found;

    if (!$value$plusargs("chains=%s", report)) begin
      $display("SCAN FAIL: no +chains=REPORT given");
      $fatal(1);
    end
    read_report(report);
    make_patterns();

    // Reset, then hold both resets inactive
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    scan_en = 1'b1;

    // Shift, sampling each output before the next bit is applied
    for (int j = 0; j < CYCLES; j++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][j] = scan_out[c];
        scan_in[c] = (j < PATTERN) ? shifted[c][j] : 1'b0;
      end
    end

    // Delay and polarity at which each output returns its pattern
    for (int c = 0; c < CHAINS; c++) begin
      found = 0;
      for (int delay = 1; delay <= MAX_DELAY && !found; delay++) begin
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          if (returns_pattern(c, delay, inverted[0])) begin
            found = 1;
            found_delay = delay;
            found_inverted = inverted[0];
          end
        end
      end
      if (!found) begin
        $display("chain %2d  report %4d  no match over %0d bits  FAIL", c, expected_length[c], PATTERN);
        failures++;
      end else if (found_delay != expected_length[c]) begin
        $display("chain %2d  report %4d  delay %4d  %s  FAIL", c, expected_length[c], found_delay,
                 found_inverted ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %2d  report %4d  delay %4d  %s  pass", c, expected_length[c], found_delay,
                 found_inverted ? "inverted" : "true");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: %0d failures", failures);
    $fatal(1);
  end

endmodule
