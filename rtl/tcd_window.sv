// Feature window of one cell row for the eight position lanes.
// The window holds 13 cells and shifts by one cell after each 16-channel step, so lane k
// always reads cell k; each lane picks its channel and registers it. A load register takes
// the next feature row from the line buffer during the last 16 elements of the current row
// and replaces the window in one cycle, so a pass runs without a bubble at a row change.
module tcd_window (
  input  logic         clk,

  // line-buffer reads
  input  logic         load_valid,
  input  logic [3:0]   load_index,
  input  logic [127:0] read_data,

  // element controls
  input  logic         element_valid,
  input  logic [3:0]   channel,
  input  logic         window_shift,
  input  logic         window_swap,

  output logic [63:0]  lane_features
);

  localparam int CELLS = 13;
  localparam int LANES = 8;

  logic [127:0] load_cells [CELLS];
  logic [127:0] window_cells [CELLS];

  // load register
  always_ff @(posedge clk) begin
    for (int i = 0; i < CELLS; i++) begin
      if (load_valid & (load_index == 4'(i))) begin
        load_cells[i] <= read_data;
      end
    end
  end

  // window
  always_ff @(posedge clk) begin
    if (window_swap) begin
      for (int i = 0; i < CELLS; i++) begin
        window_cells[i] <= load_cells[i];
      end
    end else if (window_shift) begin
      for (int i = 0; i < CELLS - 1; i++) begin
        window_cells[i] <= window_cells[i+1];
      end
    end
  end

  // lane channel select
  always_ff @(posedge clk) begin
    if (element_valid) begin
      for (int k = 0; k < LANES; k++) begin
        lane_features[8*k +: 8] <= window_cells[k][8*channel +: 8];
      end
    end
  end

endmodule
