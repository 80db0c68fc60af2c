// Sequencer of the correlation passes.
// For each output row it runs every template group and, within a group, every position
// block; a pass issues the 576 elements (dy, dx, channel) of the 6x6x16 template, one per
// cycle, and steers the line-buffer and template reads that feed the window and the weight
// staging. It also starts and closes rows, hands template sets to the template input, and
// releases line-buffer rows.
module tcd_sequencer #(
  parameter int ROWS = 8
) (
  input  logic                clk,
  input  logic                rst,

  // line-buffer rows
  input  logic [3:0]          rows_held,
  input  logic [7:0]          row_last,
  input  logic [7:0]          row_scale,
  input  logic [63:0]         row_y,
  input  logic [63:0]         row_count,
  output logic                row_release,
  input  logic                feature_busy,

  // template sets and groups
  output logic                set_grant,
  output logic [7:0]          set_count,
  input  logic                event_valid,
  input  logic                event_abort,
  input  logic                event_bank,
  output logic                event_pop,
  output logic                bank_release,
  output logic                bank_release_id,

  // line-buffer reads and window
  output logic                line_read,
  output logic [2:0]          line_read_slot,
  output logic [7:0]          line_read_address,
  output logic                line_read_capture,
  output logic                load_valid,
  output logic [3:0]          load_index,
  output logic [3:0]          channel,
  output logic                window_shift,
  output logic                window_swap,

  // template reads and weight staging
  output logic                weight_read,
  output logic                weight_read_bank,
  output logic [1:0]          weight_read_class,
  output logic [7:0]          weight_read_address,
  output logic                weight_capture,
  output logic                weight_capture_bank,
  output logic [1:0]          weight_capture_class,
  output logic [2:0]          weight_byte,
  output logic                word_swap,

  // array
  output logic                element_valid,
  output logic                element_first,
  output logic                element_last,
  output logic [7:0]          pass_group_base,
  output logic [4:0]          pass_block,
  output logic [7:0]          pass_y,
  output logic                pass_scale,
  output logic [7:0]          pass_count,
  output logic                pass_row_last,
  output logic                token_request,
  output logic [7:0]          token_y,
  output logic                token_scale,
  input  logic                drain_free,
  input  logic                array_busy,

  // status
  output logic                wake,
  output logic                front_busy
);

  localparam logic [2:0] S_IDLE     = 3'd0;
  localparam logic [2:0] S_WAIT     = 3'd1;
  localparam logic [2:0] S_PREFETCH = 3'd2;
  localparam logic [2:0] S_RUN      = 3'd3;
  localparam logic [2:0] S_CLOSE    = 3'd4;

  localparam logic [7:0] GROUP = 8'(ROWS);

  logic [2:0] state;

  // row
  logic [2:0] base_slot;
  logic [7:0] row_index;
  logic       scale;
  logic [7:0] count;
  logic       next_granted;

  // pass
  logic [7:0] group_base;
  logic       group_last;
  logic [4:0] block;
  logic       bank;

  // next pass
  logic       next_valid;
  logic       next_row;
  logic [7:0] next_group_base;
  logic       next_group_last;
  logic [4:0] next_block;
  logic       next_bank;

  // element
  logic [3:0] c;
  logic [2:0] dx;
  logic [2:0] dy;
  logic [6:0] word;

  // held rows seen from here
  logic [3:0] held;
  logic [4:0] flagged;
  logic       flush;
  logic       row_ready;
  logic       lookahead;
  logic [2:0] slot_of [6];

  // Array activity, registered
  // We register the array's busy level together with the work handed to it in the same cycle,
  // so the flop is high in every cycle in which the array is busy and the close of a row
  // waits on a flop rather than on the array's status logic.
  logic array_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_active <= 1'b0;
    end else begin
      array_active <= array_busy | element_valid | token_request;
    end
  end

  assign held = rows_held - 4'(row_release);

  for (genvar i = 0; i < 6; i++) begin : g_slot
    assign slot_of[i] = base_slot + 3'(i);
  end

  for (genvar i = 0; i < 5; i++) begin : g_flag
    assign flagged[i] = row_last[slot_of[i]] & (held > 4'(i));
  end

  assign flush = |flagged;
  assign row_ready = (held >= 4'd6);
  assign lookahead = (held >= 4'd7) & ~row_last[slot_of[5]];

  // Pass timeline, by the element e = (dy*6 + dx)*16 + c being issued:
  //   e % 96 = 80..92   read cell 8b + c of the next feature row, through the line buffer's read
  //                     register, into the window's load register
  //   e % 96 = 95       the load register replaces the window
  //   e % 8  = 0..2     read the next template word of rows 3j .. 3j+2, j = e % 8
  //   e % 8  = 7        the staged words replace the current words
  //   e = 559           choose the next pass; its first feature row and template word are
  //                     read from e = 560 on, so it follows e = 575 without a gap
  //   e = 575           issued only when the drain chain can take the sums
  // When no next pass is ready at e = 559 the sequencer later starts one cold, by running
  // e = 560..575 without issuing elements, which costs 16 cycles.

  // element positions
  logic last_block;
  logic pass_first_element;
  logic pass_end_element;
  logic choose_element;
  logic stall;
  logic step;
  logic issue;
  logic event_group;

  assign last_block = scale ? (block == 5'd14) : (block == 5'd29);
  assign pass_first_element = (dy == 3'd0) & (dx == 3'd0) & (c == 4'd0);
  assign pass_end_element = (dy == 3'd5) & (dx == 3'd5) & (c == 4'd15);
  assign choose_element = (dy == 3'd5) & (dx == 3'd4) & (c == 4'd15);
  assign stall = pass_end_element & ~drain_free;
  assign issue = (state == S_RUN) & ~stall;
  assign step = issue | (state == S_PREFETCH);
  assign event_group = event_valid & ~event_abort;

  // next pass choice
  logic choose;
  logic choose_warm;
  logic [8:0] second_group_end;

  assign choose = issue & choose_element;
  assign second_group_end = 9'(group_base) + 9'(2 * ROWS);
  assign choose_warm = ~last_block | (event_group & (~group_last | next_granted));

  assign event_pop = (choose & last_block & choose_warm) | ((state == S_WAIT) & event_valid);

  // row and pass control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      base_slot <= 3'd0;
      row_index <= 8'd0;
      scale <= 1'b0;
      count <= 8'd0;
      next_granted <= 1'b0;
      group_base <= 8'd0;
      group_last <= 1'b0;
      block <= 5'd0;
      bank <= 1'b0;
      next_valid <= 1'b0;
      next_row <= 1'b0;
      next_group_base <= 8'd0;
      next_group_last <= 1'b0;
      next_block <= 5'd0;
      next_bank <= 1'b0;
      row_release <= 1'b0;
      set_grant <= 1'b0;
      set_count <= 8'd0;
      bank_release <= 1'b0;
      bank_release_id <= 1'b0;
      token_request <= 1'b0;
      token_y <= 8'd0;
      token_scale <= 1'b0;
    end else begin
      row_release <= 1'b0;
      set_grant <= 1'b0;
      bank_release <= 1'b0;
      token_request <= 1'b0;

      // The following row gets its template set as soon as all of its rows are held.
      if ((state != S_IDLE) & ~next_granted & lookahead) begin
        set_grant <= 1'b1;
        set_count <= count;
        next_granted <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (flush) begin
            row_release <= 1'b1;
            base_slot <= base_slot + 3'd1;
          end else if (row_ready) begin
            row_index <= row_y[8*base_slot +: 8];
            scale <= row_scale[base_slot];
            count <= row_count[8*base_slot +: 8];
            group_base <= 8'd0;
            group_last <= (row_count[8*base_slot +: 8] <= GROUP);
            block <= 5'd0;
            next_granted <= 1'b0;
            if (~next_granted) begin
              set_grant <= 1'b1;
              set_count <= row_count[8*base_slot +: 8];
            end
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (event_valid) begin
            if (event_abort) begin
              state <= S_CLOSE;
            end else begin
              bank <= event_bank;
              next_valid <= 1'b1;
              next_row <= 1'b0;
              next_group_base <= group_base;
              next_group_last <= group_last;
              next_block <= 5'd0;
              next_bank <= event_bank;
              state <= S_PREFETCH;
            end
          end
        end

        S_PREFETCH: begin
          if (pass_end_element) begin
            next_valid <= 1'b0;
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (choose) begin
            next_valid <= choose_warm;
            if (~last_block) begin
              next_row <= 1'b0;
              next_group_base <= group_base;
              next_group_last <= group_last;
              next_block <= block + 5'd1;
              next_bank <= bank;
            end else if (~group_last) begin
              next_row <= 1'b0;
              next_group_base <= group_base + GROUP;
              next_group_last <= (second_group_end >= 9'(count));
              next_block <= 5'd0;
              next_bank <= event_bank;
            end else begin
              next_row <= 1'b1;
              next_group_base <= 8'd0;
              next_group_last <= (count <= GROUP);
              next_block <= 5'd0;
              next_bank <= event_bank;
            end
          end
          if (issue & pass_end_element) begin
            if (last_block) begin
              bank_release <= 1'b1;
              bank_release_id <= bank;
            end
            if (last_block & group_last) begin
              row_release <= 1'b1;
              base_slot <= base_slot + 3'd1;
            end
            group_base <= next_group_base;
            group_last <= next_group_last;
            block <= next_block;
            bank <= next_bank;
            next_valid <= 1'b0;
            if (next_valid) begin
              if (next_row) begin
                row_index <= row_index + 8'd1;
                next_granted <= 1'b0;
              end
            end else if (next_row) begin
              state <= S_IDLE;
            end else begin
              state <= S_WAIT;
            end
          end
        end

        S_CLOSE: begin
          if (~array_active) begin
            token_request <= 1'b1;
            token_y <= row_index;
            token_scale <= scale;
            row_release <= 1'b1;
            base_slot <= base_slot + 3'd1;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // element counters
  always_ff @(posedge clk) begin
    if (rst) begin
      c <= 4'd0;
      dx <= 3'd0;
      dy <= 3'd0;
      word <= 7'd0;
    end else if ((state == S_WAIT) & event_group) begin
      c <= 4'd0;
      dx <= 3'd5;
      dy <= 3'd5;
      word <= 7'd70;
    end else if (step) begin
      c <= c + 4'd1;
      if (c == 4'd15) begin
        if (dx == 3'd5) begin
          dx <= 3'd0;
          dy <= (dy == 3'd5) ? 3'd0 : dy + 3'd1;
        end else begin
          dx <= dx + 3'd1;
        end
      end
      if (c[2:0] == 3'd7) begin
        word <= (word == 7'd71) ? 7'd0 : word + 7'd1;
      end
    end
  end

  // element outputs
  logic       line_read_now;
  logic [2:0] line_slot_now;
  logic [4:0] line_block_now;
  logic       word_wraps;
  logic       weight_read_now;
  logic [7:0] class_base;
  logic [6:0] read_word;
  logic [3:0] line_read_cell;
  logic [3:0] line_capture_cell;

  assign line_read_now = step & (dx == 3'd5) & (c < 4'd13) & ((dy != 3'd5) | next_valid);
  assign line_slot_now = (dy == 3'd5) ? (base_slot + 3'(next_row)) : (base_slot + dy + 3'd1);
  assign line_block_now = (dy == 3'd5) ? next_block : block;
  assign word_wraps = (word == 7'd71);
  assign weight_read_now = step & (c[2:0] < 3'd3) & (3 * int'(c[1:0]) < ROWS) & (word_wraps ? next_valid : (state == S_RUN));
  assign read_word = word_wraps ? 7'd0 : word + 7'd1;
  assign class_base = (c[1:0] == 2'd0) ? 8'd0 : ((c[1:0] == 2'd1) ? 8'd72 : 8'd144);

  always_ff @(posedge clk) begin
    if (rst) begin
      element_valid <= 1'b0;
      element_first <= 1'b0;
      element_last <= 1'b0;
      window_shift <= 1'b0;
      window_swap <= 1'b0;
      word_swap <= 1'b0;
      line_read <= 1'b0;
      line_read_capture <= 1'b0;
      load_valid <= 1'b0;
      weight_read <= 1'b0;
      weight_capture <= 1'b0;
    end else begin
      element_valid <= issue;
      element_first <= issue & pass_first_element;
      element_last <= issue & pass_end_element;
      window_shift <= issue & (c == 4'd15) & (dx != 3'd5);
      window_swap <= step & (c == 4'd15) & (dx == 3'd5);
      word_swap <= step & (c[2:0] == 3'd7);
      line_read <= line_read_now;
      line_read_capture <= line_read;
      load_valid <= line_read_capture;
      weight_read <= weight_read_now;
      weight_capture <= weight_read;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      channel <= c;
      weight_byte <= c[2:0];
    end
    if (line_read_now) begin
      line_read_slot <= line_slot_now;
      line_read_address <= {line_block_now, 3'd0} + 8'(c);
      line_read_cell <= c;
    end
    if (line_read) begin
      line_capture_cell <= line_read_cell;
    end
    if (line_read_capture) begin
      load_index <= line_capture_cell;
    end
    if (weight_read_now) begin
      weight_read_bank <= word_wraps ? next_bank : bank;
      weight_read_class <= c[1:0];
      weight_read_address <= class_base + 8'(read_word);
    end
    if (weight_read) begin
      weight_capture_bank <= weight_read_bank;
      weight_capture_class <= weight_read_class;
    end
    if (issue & pass_end_element) begin
      pass_group_base <= group_base;
      pass_block <= block;
      pass_y <= row_index;
      pass_scale <= scale;
      pass_count <= count;
      pass_row_last <= last_block & group_last;
    end
  end

  // The gate enable is registered once more beside the gate. A row spends at least one
  // cycle waiting for its group before the first read, and the last strobes leave in the
  // first idle cycle, so a wake that follows the state one cycle late covers every edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake <= 1'b0;
    end else begin
      wake <= (state != S_IDLE);
    end
  end

  // Busy level
  // The feature input's busy level is registered first. wake and array_active follow the
  // state and the array one cycle late as well, so the three terms stay aligned and their OR
  // has no gap when work passes from one to the next.
  logic feature_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      feature_active <= 1'b0;
      front_busy <= 1'b0;
    end else begin
      feature_active <= feature_busy;
      front_busy <= feature_active | wake | array_active;
    end
  end

endmodule
