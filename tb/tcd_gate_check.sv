// Root clock gates held closed while the bench marks the block idle, a second top beside tcd_tb
`timescale 1ns / 1ps

module tcd_gate_check;

  localparam int GATES = 8;
  localparam int PARAM = 7;

  // A register access opens the parameter table's gate from the cycle in which the bridge takes
  // the request through the read's last register, so it passes one run of at most four edges,
  // one for each of the take, decode, apply and read steps.
  localparam int ACCESS_EDGES = 4;

  string names [GATES] = '{"u_window_gate", "u_template_gate", "u_array_gate", "u_scorer_gate",
                           "u_candidate_gate", "u_sorter_gate", "u_suppress_gate", "u_param_gate"};
  longint edges [GATES];
  longint access_edges = 0;
  longint access_last = 0;
  int accesses = 0;

  initial begin
    tcd_tb.gate_check_loaded = 1'b1;
    foreach (edges[g])
      edges[g] = 0;
  end

  // Edge of a gated clock while the block is idle
  function automatic void gate_edge(int g);
    if (!tcd_tb.gate_quiet)
      return;
    if (g == PARAM && tcd_tb.ring_active) begin
      if (access_edges > 0 && tcd_tb.cycle != access_last + 1)
        tcd_tb.fail($sformatf("root gate %s.u_gate opened twice in one ring access", names[g]));
      access_edges++;
      access_last = tcd_tb.cycle;
      return;
    end
    edges[g]++;
    if (edges[g] == 1)
      tcd_tb.fail($sformatf("root gate %s.u_gate open while the block is idle", names[g]));
  endfunction

  always @(posedge tcd_tb.dut.u_window_gate.gated_clk) gate_edge(0);
  always @(posedge tcd_tb.dut.u_template_gate.gated_clk) gate_edge(1);
  always @(posedge tcd_tb.dut.u_array_gate.gated_clk) gate_edge(2);
  always @(posedge tcd_tb.dut.u_scorer_gate.gated_clk) gate_edge(3);
  always @(posedge tcd_tb.dut.u_candidate_gate.gated_clk) gate_edge(4);
  always @(posedge tcd_tb.dut.u_sorter_gate.gated_clk) gate_edge(5);
  always @(posedge tcd_tb.dut.u_suppress_gate.gated_clk) gate_edge(6);
  always @(posedge tcd_tb.dut.u_param_gate.gated_clk) gate_edge(PARAM);

  // End of a ring access in an idle span
  always @(negedge tcd_tb.ring_active) begin
    if (tcd_tb.gate_quiet) begin
      accesses++;
      $display("tcd_gate_check: ring access %0d opened %s for %0d edges", accesses,
               names[PARAM], access_edges);
      if (access_edges > ACCESS_EDGES)
        tcd_tb.fail($sformatf("root gate %s.u_gate open for %0d edges in one ring access, at most %0d",
                              names[PARAM], access_edges, ACCESS_EDGES));
    end
    access_edges = 0;
  end

  // Summary at the end of each idle span
  always @(negedge tcd_tb.gate_quiet) begin
    foreach (edges[g])
      if (edges[g] > 0)
        $display("tcd_gate_check: %s.u_gate passed %0d edges while idle", names[g], edges[g]);
    $display("tcd_gate_check: %0d idle cycles, %0d ring accesses, %0d gates opened",
             tcd_tb.gate_quiet_cycles, accesses, edges.sum() with (int'(item > 0)));
  end

endmodule
