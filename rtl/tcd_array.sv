// Correlation array of ROWS template rows by eight position lanes.
// Features arrive per lane and weights per row from the staging registers and are
// registered again here. Each weight copy drives one row of PEs, and each lane feature is
// copied once for every row, so each copy drives one multiplier. The PEs
// multiply in one stage and accumulate in the next; the last element of a pass moves
// every sum into the drain chain, which shifts east along each row and leaves one sum a
// cycle, lane 7 first and row 0 first within a lane, through a two-entry output queue.
module tcd_array #(
  parameter int ROWS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // element stream
  input  logic                   element_valid,
  input  logic                   element_first,
  input  logic                   element_last,
  input  logic [63:0]            lane_features,
  input  logic [ROWS*8-1:0]      row_weights,

  // pass tag, valid with element_last
  input  logic [7:0]             pass_group_base,
  input  logic [4:0]             pass_block,
  input  logic [7:0]             pass_y,
  input  logic                   pass_scale,
  input  logic [7:0]             pass_count,
  input  logic                   pass_row_last,

  // row-end token of an aborted row
  input  logic                   token_request,
  input  logic [7:0]             token_y,
  input  logic                   token_scale,

  // drain to the scorer
  output logic                   drain_valid,
  input  logic                   drain_ready,
  output logic signed [25:0]     drain_sum,
  output logic [7:0]             drain_tid,
  output logic [7:0]             drain_x,
  output logic [7:0]             drain_y,
  output logic                   drain_scale,
  output logic                   drain_mask,
  output logic                   drain_row_end,
  output logic                   drain_wake,

  // status
  output logic                   drain_free,
  output logic                   array_busy,
  input  logic                   wake_in,
  output logic                   wake
);

  localparam int LANES = 8;
  localparam int ITEM_BITS = 53;

  // stage 1 control
  logic valid_1;
  logic first_1;
  logic last_1;

  // stage 2 operands and control
  logic [7:0]        lane_feature_2 [ROWS][LANES];
  logic signed [7:0] row_weight_2 [ROWS];
  logic [ROWS-1:0]   valid_2;
  logic              first_2;
  logic              last_2;

  // stage 3 control
  logic [ROWS-1:0]   valid_3;
  logic [ROWS-1:0]   first_3;
  logic              last_3;

  // stage 4 control
  logic [ROWS-1:0]   drain_load;

  // PE drain outputs
  logic signed [25:0] pe_drain [ROWS][LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      valid_2 <= '0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      valid_3 <= '0;
      first_3 <= '0;
      last_3 <= 1'b0;
      drain_load <= '0;
    end else begin
      valid_1 <= element_valid;
      first_1 <= element_valid & element_first;
      last_1 <= element_valid & element_last;
      valid_2 <= {ROWS{valid_1}};
      first_2 <= first_1;
      last_2 <= last_1;
      valid_3 <= valid_2;
      first_3 <= {ROWS{first_2}};
      last_3 <= last_2;
      drain_load <= {ROWS{last_3}};
    end
  end

  // operand registers beside the array
  always_ff @(posedge clk) begin
    if (valid_1) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int k = 0; k < LANES; k++) begin
          lane_feature_2[r][k] <= lane_features[8*k +: 8];
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        row_weight_2[r] <= row_weights[8*r +: 8];
      end
    end
  end

  // drain engine state
  logic              drain_full;
  logic [2:0]        drain_lane;
  logic [3:0]        drain_row;
  logic              drain_token;
  logic              drain_shift;
  logic              tag_pending;
  logic [7:0]        tag_group_base;
  logic [4:0]        tag_block;
  logic [7:0]        tag_y;
  logic              tag_scale;
  logic [7:0]        tag_count;
  logic              tag_row_last;
  logic [7:0]        drain_group_base;
  logic [4:0]        drain_block;
  logic [7:0]        drain_row_y;
  logic              drain_row_scale;
  logic [7:0]        drain_count;
  logic              drain_row_last;
  logic              token_pending;
  logic [7:0]        token_pending_y;
  logic              token_pending_scale;

  // PE grid
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic signed [25:0] west;
      if (k == 0) begin : g_edge
        assign west = '0;
      end else begin : g_inner
        assign west = pe_drain[r][k-1];
      end
      tcd_pe u_pe (
        .clk               (clk),
        .feature           (lane_feature_2[r][k]),
        .weight            (row_weight_2[r]),
        .product_enable    (valid_2[r]),
        .accumulate_enable (valid_3[r]),
        .accumulate_first  (first_3[r]),
        .drain_load        (drain_load[r]),
        .drain_shift       (drain_shift),
        .drain_in          (west),
        .drain_out         (pe_drain[r][k])
      );
    end
  end

  // output queue
  logic [1:0]           queue_count;
  logic [ITEM_BITS-1:0] queue_head;
  logic [ITEM_BITS-1:0] queue_second;
  logic                 queue_push;
  logic                 queue_pop;
  logic [ITEM_BITS-1:0] queue_item;

  assign queue_pop = drain_valid & drain_ready;

  // next item
  logic               item_sum_push;
  logic               item_last_row;
  logic               item_last_lane;
  logic [7:0]         item_tid;
  logic [7:0]         item_x;
  logic [7:0]         item_x_limit;
  logic               item_mask;
  logic signed [25:0] item_sum;

  // A pending standalone token goes out first, because it was requested before any later
  // pass ended.
  assign item_sum_push = drain_full & ~drain_token & ~token_pending;
  assign queue_push = (queue_count != 2'd2) & (token_pending | drain_full);
  assign item_last_row = (drain_row == 4'(ROWS - 1));
  assign item_last_lane = (drain_lane == 3'd0);
  assign item_tid = drain_group_base + 8'(drain_row);
  assign item_x = {drain_block, drain_lane};
  assign item_x_limit = drain_row_scale ? 8'd114 : 8'd234;
  assign item_mask = (item_x > item_x_limit) | (item_tid >= drain_count);
  assign drain_shift = queue_push & item_sum_push & item_last_row;

  // Masked sums are sent as zero, because they come from cells or words that were never
  // written.
  always_comb begin
    item_sum = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (drain_row == 4'(r)) begin
        item_sum = pe_drain[r][LANES-1];
      end
    end
    if (token_pending) begin
      queue_item = {26'd0, 8'd0, 8'd0, token_pending_y, token_pending_scale, 1'b1, 1'b1};
    end else if (drain_token) begin
      queue_item = {26'd0, 8'd0, 8'd0, drain_row_y, drain_row_scale, 1'b1, 1'b1};
    end else begin
      queue_item = {item_mask ? 26'd0 : item_sum, item_tid, item_x, drain_row_y, drain_row_scale, item_mask, 1'b0};
    end
  end

  // pass tag
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pending <= 1'b0;
    end else if (element_valid & element_last) begin
      tag_pending <= 1'b1;
    end else if (drain_load[0]) begin
      tag_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid & element_last) begin
      tag_group_base <= pass_group_base;
      tag_block <= pass_block;
      tag_y <= pass_y;
      tag_scale <= pass_scale;
      tag_count <= pass_count;
      tag_row_last <= pass_row_last;
    end
  end

  // drain sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_full <= 1'b0;
      drain_token <= 1'b0;
      drain_lane <= 3'd7;
      drain_row <= 4'd0;
    end else if (drain_load[0]) begin
      drain_full <= 1'b1;
      drain_token <= 1'b0;
      drain_lane <= 3'd7;
      drain_row <= 4'd0;
    end else if (queue_push & item_sum_push) begin
      if (item_last_row) begin
        drain_row <= 4'd0;
        drain_lane <= drain_lane - 3'd1;
        if (item_last_lane) begin
          drain_token <= drain_row_last;
          drain_full <= drain_row_last;
        end
      end else begin
        drain_row <= drain_row + 4'd1;
      end
    end else if (queue_push & drain_token & ~token_pending) begin
      drain_token <= 1'b0;
      drain_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load[0]) begin
      drain_group_base <= tag_group_base;
      drain_block <= tag_block;
      drain_row_y <= tag_y;
      drain_row_scale <= tag_scale;
      drain_count <= tag_count;
      drain_row_last <= tag_row_last;
    end
  end

  // aborted row token
  always_ff @(posedge clk) begin
    if (rst) begin
      token_pending <= 1'b0;
    end else if (token_request) begin
      token_pending <= 1'b1;
    end else if (queue_push) begin
      token_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (token_request) begin
      token_pending_y <= token_y;
      token_pending_scale <= token_scale;
    end
  end

  // two-entry queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else if (queue_push & ~queue_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (queue_pop & ~queue_push) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
    end else if (queue_push & (queue_count == 2'd0 | (queue_count == 2'd1 & queue_pop))) begin
      queue_head <= queue_item;
    end else if (queue_pop) begin
      queue_head <= queue_second;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push & (queue_count == 2'd1) & ~queue_pop) begin
      queue_second <= queue_item;
    end
  end

  assign drain_valid = (queue_count != 2'd0);
  assign drain_sum = queue_head[52:27];
  assign drain_tid = queue_head[26:19];
  assign drain_x = queue_head[18:11];
  assign drain_y = queue_head[10:3];
  assign drain_scale = queue_head[2];
  assign drain_mask = queue_head[1];
  assign drain_row_end = queue_head[0];

  // status
  assign drain_free = ~drain_full;
  // The stage valids are copied once per row, so one copy of each stands for all of them.
  assign array_busy = valid_1 | valid_2[0] | valid_3[0] | drain_load[0] | tag_pending | drain_full | token_pending | (queue_count != 2'd0);
  // A sum or token reaches the queue head only in the cycle after drain_full or token_pending,
  // so these flops and the queue wake the scorer early enough, through a short path.
  assign drain_wake = drain_full | token_pending | (queue_count != 2'd0);
  assign wake = wake_in | array_busy;

endmodule
