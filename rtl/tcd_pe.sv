// Processing element: one template row at one position lane
module tcd_pe (
  input  logic               clk,
  input  logic        [7:0]  feature,
  input  logic signed [7:0]  weight,
  input  logic               product_enable,
  input  logic               accumulate_enable,
  input  logic               accumulate_first,
  input  logic               drain_load,
  input  logic               drain_shift,
  input  logic signed [25:0] drain_in,
  output logic signed [25:0] drain_out
);

  logic signed [15:0] product;
  logic signed [25:0] sum;

  // multiply
  always_ff @(posedge clk) begin
    if (product_enable) begin
      product <= 16'($signed({1'b0, feature}) * weight);
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      if (accumulate_first) begin
        sum <= 26'(product);
      end else begin
        sum <= sum + 26'(product);
      end
    end
  end

  // drain chain
  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_out <= sum;
    end else if (drain_shift) begin
      drain_out <= drain_in;
    end
  end

endmodule
