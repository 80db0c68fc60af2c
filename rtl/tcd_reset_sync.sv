// Reset synchronizer and reset pipeline of one clock domain.
// The two release flops are the only flops of the block with an asynchronous clear. They
// are followed by two plain flops, so that every other flop sees a synchronous reset that
// asserts and releases on its own clock and can be placed and timed as ordinary logic.
module tcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic release_first;
  logic release_second;
  logic pipeline_first;

  // Asynchronous assertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Reset pipeline
  always_ff @(posedge clk) begin
    pipeline_first <= ~release_second;
    rst <= pipeline_first;
  end

endmodule
