// Second top of a power run: ends the run at the end of the activity window
`timescale 1ns / 1ps

module tcd_activity;

  longint end_ns;

  initial begin
    if (!$value$plusargs("activity_end_ns=%d", end_ns)) begin
      $display("ACTIVITY FAIL: no +activity_end_ns");
      $finish;
    end
    #(end_ns);
    $display("ACTIVITY END %0d ns", end_ns);
    $finish;
  end

endmodule
