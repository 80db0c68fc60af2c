// Root clock gate with its enable registered beside the cell
module tcd_clock_gate (
  input  logic clk,
  input  logic wake,
  input  logic force_on,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable;

  always_ff @(posedge clk) begin
    enable <= wake | force_on;
  end

  ICGx1_ASAP7_75t_R u_gate (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
