// Bias, shift and threshold of every template, for the scorer and the registers.
// Each template has a BIAS word and a SCORE word. Every word carries a valid bit that reset
// clears, so the table reads 0 after reset while its data flops have no reset. The scorer port
// and the register port each register their index decoded to one bit per entry, and register
// the AND-OR of the entries on exit, so an entry appears two cycles after its index. The
// register port also folds the valid bits and the field into its decoded selects.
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
  logic [BIAS_WIDTH-1:0]      score_bias_read;
  logic [SHIFT_WIDTH-1:0]     score_shift_read;
  logic [THRESHOLD_WIDTH-1:0] score_threshold_read;

  logic [ENTRIES-1:0]         register_bias_select;
  logic [ENTRIES-1:0]         register_word_select;
  logic [BIAS_WIDTH-1:0]      register_bias_read;
  logic [SHIFT_WIDTH-1:0]     register_shift_read;
  logic [THRESHOLD_WIDTH-1:0] register_threshold_read;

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

  // Scorer read, AND-OR over the entries
  always_comb begin
    score_bias_read = '0;
    score_shift_read = '0;
    score_threshold_read = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      score_bias_read = score_bias_read | (bias[t] & {BIAS_WIDTH{score_bias_select[t]}});
      score_shift_read = score_shift_read | (shift[t] & {SHIFT_WIDTH{score_word_select[t]}});
      score_threshold_read = score_threshold_read | (threshold[t] & {THRESHOLD_WIDTH{score_word_select[t]}});
    end
  end

  // Register read
  always_comb begin
    register_bias_read = '0;
    register_shift_read = '0;
    register_threshold_read = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      register_bias_read = register_bias_read | (bias[t] & {BIAS_WIDTH{register_bias_select[t]}});
      register_shift_read = register_shift_read | (shift[t] & {SHIFT_WIDTH{register_word_select[t]}});
      register_threshold_read = register_threshold_read | (threshold[t] & {THRESHOLD_WIDTH{register_word_select[t]}});
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    score_bias <= score_bias_read;
    score_shift <= score_shift_read;
    score_threshold <= score_threshold_read;
    table_rdata <= {12'd0, register_shift_read, register_threshold_read} | {{(32 - BIAS_WIDTH){1'b0}}, register_bias_read};
  end

endmodule
