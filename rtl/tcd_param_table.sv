// Bias, shift and threshold of every template, for the scorer and the registers.
// Each template has a BIAS word and a SCORE word. Every word carries a valid bit that reset
// clears, so the table reads 0 after reset while its data flops have no reset. The scorer port
// and the register port each register their index decoded to one bit per entry, register the
// AND-OR over each slice of sixteen entries, and register the OR of the slices on exit, so an
// entry appears three cycles after its index. The register port also folds the valid bits and
// the field into its decoded selects.
module tcd_param_table
  import tcd_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // Register port
  input  logic                       table_write,
  input  logic [7:0]                 table_index,
  input  logic                       table_field,
  input  logic [WRITE_WIDTH-1:0]     table_wdata,
  output logic [31:0]                table_rdata,

  // Scorer port
  input  logic [7:0]                 score_tid,
  output logic [BIAS_WIDTH-1:0]      score_bias,
  output logic [SHIFT_WIDTH-1:0]     score_shift,
  output logic [THRESHOLD_WIDTH-1:0] score_threshold
);

  localparam int ENTRIES = 16 * ROWS;

  logic [BIAS_WIDTH-1:0]      bias      [ENTRIES];
  logic [SHIFT_WIDTH-1:0]     shift     [ENTRIES];
  logic [THRESHOLD_WIDTH-1:0] threshold [ENTRIES];
  logic [ENTRIES-1:0]         bias_valid;
  logic [ENTRIES-1:0]         score_valid;
  logic [ENTRIES-1:0]         write_bias;
  logic [ENTRIES-1:0]         write_score;

  logic [ENTRIES-1:0]         score_entry;
  logic [ENTRIES-1:0]         score_bias_select;
  logic [ENTRIES-1:0]         score_word_select;
  logic [BIAS_WIDTH-1:0]      slice_bias_read      [ROWS];
  logic [SHIFT_WIDTH-1:0]     slice_shift_read     [ROWS];
  logic [THRESHOLD_WIDTH-1:0] slice_threshold_read [ROWS];
  logic [BIAS_WIDTH-1:0]      score_slice_bias      [ROWS];
  logic [SHIFT_WIDTH-1:0]     score_slice_shift     [ROWS];
  logic [THRESHOLD_WIDTH-1:0] score_slice_threshold [ROWS];
  logic [BIAS_WIDTH-1:0]      score_bias_read;
  logic [SHIFT_WIDTH-1:0]     score_shift_read;
  logic [THRESHOLD_WIDTH-1:0] score_threshold_read;

  logic [ENTRIES-1:0]         register_bias_select;
  logic [ENTRIES-1:0]         register_word_select;
  logic [BIAS_WIDTH-1:0]      slice_register_read [ROWS];
  logic [BIAS_WIDTH-1:0]      register_slice      [ROWS];
  logic [BIAS_WIDTH-1:0]      register_read;

  // Write decode
  always_comb begin
    for (int t = 0; t < ENTRIES; t++) begin
      write_bias[t] = table_write & ~table_field & (table_index == 8'(t));
      write_score[t] = table_write & table_field & (table_index == 8'(t));
    end
  end

  // Table words
  always_ff @(posedge clk) begin
    for (int t = 0; t < ENTRIES; t++) begin
      if (write_bias[t]) begin
        bias[t] <= table_wdata[BIAS_WIDTH-1:0];
      end
      if (write_score[t]) begin
        shift[t] <= table_wdata[16 +: SHIFT_WIDTH];
        threshold[t] <= table_wdata[THRESHOLD_WIDTH-1:0];
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      bias_valid <= '0;
      score_valid <= '0;
    end else begin
      bias_valid <= bias_valid | write_bias;
      score_valid <= score_valid | write_score;
    end
  end

  // Decoded index registers
  always_ff @(posedge clk) begin
    for (int t = 0; t < ENTRIES; t++) begin
      score_entry[t] <= score_tid == 8'(t);
      register_bias_select[t] <= (table_index == 8'(t)) & ~table_field & bias_valid[t];
      register_word_select[t] <= (table_index == 8'(t)) & table_field & score_valid[t];
    end
  end

  // Entry selects, empty words masked
  assign score_bias_select = score_entry & bias_valid;
  assign score_word_select = score_entry & score_valid;

  // Slice reads, AND-OR over sixteen entries
  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      slice_bias_read[s] = '0;
      slice_shift_read[s] = '0;
      slice_threshold_read[s] = '0;
      slice_register_read[s] = '0;
      for (int k = 16 * s; k < 16 * s + 16; k++) begin
        slice_bias_read[s] = slice_bias_read[s] | (bias[k] & {BIAS_WIDTH{score_bias_select[k]}});
        slice_shift_read[s] = slice_shift_read[s] | (shift[k] & {SHIFT_WIDTH{score_word_select[k]}});
        slice_threshold_read[s] = slice_threshold_read[s] | (threshold[k] & {THRESHOLD_WIDTH{score_word_select[k]}});
        slice_register_read[s] = slice_register_read[s] | (bias[k] & {BIAS_WIDTH{register_bias_select[k]}});
        slice_register_read[s] = slice_register_read[s] | (BIAS_WIDTH'({shift[k], threshold[k]}) & {BIAS_WIDTH{register_word_select[k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    score_slice_bias <= slice_bias_read;
    score_slice_shift <= slice_shift_read;
    score_slice_threshold <= slice_threshold_read;
    register_slice <= slice_register_read;
  end

  // Output registers, OR over the slices
  // At most one entry is selected, so every other slice holds zero.
  always_comb begin
    score_bias_read = '0;
    score_shift_read = '0;
    score_threshold_read = '0;
    register_read = '0;
    for (int s = 0; s < ROWS; s++) begin
      score_bias_read = score_bias_read | score_slice_bias[s];
      score_shift_read = score_shift_read | score_slice_shift[s];
      score_threshold_read = score_threshold_read | score_slice_threshold[s];
      register_read = register_read | register_slice[s];
    end
  end

  always_ff @(posedge clk) begin
    score_bias <= score_bias_read;
    score_shift <= score_shift_read;
    score_threshold <= score_threshold_read;
    table_rdata <= {{(32 - BIAS_WIDTH){1'b0}}, register_read};
  end

endmodule
