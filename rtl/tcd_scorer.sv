// Scores the drained sums and passes those at or above threshold on as candidates.
// A sum gets its template's bias, a rounding half and an arithmetic shift, is saturated to 16 bits
// and leaves as a candidate eight cycles after it was taken. The row-end token closes the drain
// until every candidate ahead of it has been written and the candidate buffer has swapped banks,
// so the pipeline never holds two rows.
module tcd_scorer (
  input  logic        clk,
  input  logic        rst,

  input  logic        drain_wake,
  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic [25:0] drain_sum,
  input  logic [7:0]  drain_tid,
  input  logic [7:0]  drain_x,
  input  logic [7:0]  drain_y,
  input  logic        drain_scale,
  input  logic        drain_mask,
  input  logic        drain_row_end,

  output logic [7:0]  score_tid,
  input  logic [25:0] score_bias,
  input  logic [3:0]  score_shift,
  input  logic [15:0] score_threshold,

  output logic        cand_valid,
  output logic [63:0] cand_word,
  output logic        row_end,
  output logic [7:0]  row_end_y,
  output logic        row_end_scale,
  input  logic        row_swap,

  output logic        wake,
  output logic        busy
);

  logic               accept;
  logic               row_end_pending;
  logic               pipeline_busy;

  logic               lookup_valid;
  logic [25:0]        lookup_sum;
  logic [7:0]         lookup_tid;
  logic [7:0]         lookup_x;

  logic               fetch_valid;
  logic [25:0]        fetch_sum;
  logic [7:0]         fetch_tid;
  logic [7:0]         fetch_x;

  logic               table_valid;
  logic [25:0]        table_sum;
  logic [7:0]         table_tid;
  logic [7:0]         table_x;
  logic [14:0]        table_round;

  logic               biased_valid;
  logic signed [26:0] biased_value;
  logic [14:0]        biased_round;
  logic [3:0]         biased_shift;
  logic [15:0]        biased_threshold;
  logic [7:0]         biased_tid;
  logic [7:0]         biased_x;

  logic               rounded_valid;
  logic signed [26:0] rounded_value;
  logic [3:0]         rounded_shift;
  logic [15:0]        rounded_threshold;
  logic [7:0]         rounded_tid;
  logic [7:0]         rounded_x;

  logic               coarse_valid;
  logic signed [26:0] coarse_value;
  logic [1:0]         coarse_shift;
  logic [15:0]        coarse_threshold;
  logic [7:0]         coarse_tid;
  logic [7:0]         coarse_x;

  logic signed [26:0] fine_value;
  logic               fine_fits;
  logic [15:0]        fine_score;

  logic               saturated_valid;
  logic signed [15:0] saturated_score;
  logic signed [15:0] saturated_threshold;
  logic [7:0]         saturated_tid;
  logic [7:0]         saturated_x;

  logic [15:0]        cand_score;
  logic [7:0]         cand_tid;
  logic [7:0]         cand_x;

  // Drain acceptance
  assign drain_ready = ~row_end_pending;
  assign accept = drain_valid & drain_ready;
  assign score_tid = drain_tid;

  // Row of the sums in flight
  // One register serves every stage, because the token holds the drain closed until the
  // pipeline is empty and all sums of a row carry the same y and scale.
  always_ff @(posedge clk) begin
    if (accept) begin
      row_end_y <= drain_y;
      row_end_scale <= drain_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_end_pending <= 1'b0;
    end else if (accept && drain_row_end) begin
      row_end_pending <= 1'b1;
    end else if (row_swap) begin
      row_end_pending <= 1'b0;
    end
  end

  assign pipeline_busy = lookup_valid | fetch_valid | table_valid | biased_valid
                       | rounded_valid | coarse_valid | saturated_valid | cand_valid;
  assign row_end = row_end_pending & ~pipeline_busy;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      fetch_valid <= 1'b0;
      table_valid <= 1'b0;
      biased_valid <= 1'b0;
      rounded_valid <= 1'b0;
      coarse_valid <= 1'b0;
      saturated_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      lookup_valid <= accept & ~drain_mask & ~drain_row_end;
      fetch_valid <= lookup_valid;
      table_valid <= fetch_valid;
      biased_valid <= table_valid;
      rounded_valid <= biased_valid;
      coarse_valid <= rounded_valid;
      saturated_valid <= coarse_valid;
      cand_valid <= saturated_valid & (saturated_score >= saturated_threshold);
    end
  end

  // Parameter lookup
  always_ff @(posedge clk) begin
    lookup_sum <= drain_sum;
    lookup_tid <= drain_tid;
    lookup_x <= drain_x;
    fetch_sum <= lookup_sum;
    fetch_tid <= lookup_tid;
    fetch_x <= lookup_x;
    table_sum <= fetch_sum;
    table_tid <= fetch_tid;
    table_x <= fetch_x;
  end

  // Bias
  assign table_round = (score_shift == 4'd0) ? 15'd0 : 15'd1 << (score_shift - 4'd1);

  always_ff @(posedge clk) begin
    biased_value <= {table_sum[25], table_sum} + {score_bias[25], score_bias};
    biased_round <= table_round;
    biased_shift <= score_shift;
    biased_threshold <= score_threshold;
    biased_tid <= table_tid;
    biased_x <= table_x;
  end

  // Rounding half
  always_ff @(posedge clk) begin
    rounded_value <= biased_value + {12'd0, biased_round};
    rounded_shift <= biased_shift;
    rounded_threshold <= biased_threshold;
    rounded_tid <= biased_tid;
    rounded_x <= biased_x;
  end

  // Shift by whole nibbles
  always_ff @(posedge clk) begin
    coarse_value <= rounded_value >>> {rounded_shift[3:2], 2'b00};
    coarse_shift <= rounded_shift[1:0];
    coarse_threshold <= rounded_threshold;
    coarse_tid <= rounded_tid;
    coarse_x <= rounded_x;
  end

  // Remaining shift and saturation
  assign fine_value = coarse_value >>> coarse_shift;
  assign fine_fits = (&fine_value[26:15]) | ~(|fine_value[26:15]);
  assign fine_score = fine_fits ? fine_value[15:0] : {fine_value[26], {15{~fine_value[26]}}};

  always_ff @(posedge clk) begin
    saturated_score <= fine_score;
    saturated_threshold <= coarse_threshold;
    saturated_tid <= coarse_tid;
    saturated_x <= coarse_x;
  end

  // Threshold
  always_ff @(posedge clk) begin
    cand_score <= saturated_score;
    cand_tid <= saturated_tid;
    cand_x <= saturated_x;
  end

  assign cand_word = {22'd0, 1'b0, row_end_scale, row_end_y, cand_x, cand_tid, cand_score};

  assign busy = row_end_pending | pipeline_busy;
  assign wake = drain_wake | busy;

endmodule
