// Feature stream input: frame and row tracking and line-buffer writes.
// Each accepted cell is registered on entry, checked against the framing of its frame and
// written into the line-buffer slot of the row being filled; a complete row of an enabled
// frame is committed with its descriptor, and the slot counter moves on. A frame that ends early marks its newest
// committed row as its last, so the sequencer releases the rows it cannot use.
module tcd_feature_in (
  input  logic         clk,
  input  logic         rst,

  // feature stream
  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic [127:0] feat_tdata,
  input  logic         feat_tlast,
  input  logic [1:0]   feat_tuser,

  // configuration
  input  logic         cfg_next_enable,
  input  logic [7:0]   cfg_next_height,
  input  logic [7:0]   cfg_next_count,
  input  logic         cfg_active_enable,
  input  logic [7:0]   cfg_active_height,
  input  logic [7:0]   cfg_active_count,
  output logic         frame_start_full,
  output logic         feat_error,

  // line-buffer writes
  output logic         write_enable,
  output logic [2:0]   write_slot,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  // held rows
  output logic [3:0]   rows_held,
  output logic [7:0]   row_last,
  output logic [7:0]   row_scale,
  output logic [63:0]  row_y,
  output logic [63:0]  row_count,
  input  logic         row_release,
  output logic         feature_busy
);

  localparam int SLOTS = 8;

  // frame state
  logic       frame_open;
  logic       frame_enable;
  logic       frame_scale;
  logic [7:0] frame_last_row;
  logic [7:0] frame_count;
  logic [7:0] cell_x;
  logic [7:0] row_index;
  logic       discard_counted;
  logic [2:0] fill_slot;
  logic       commit_pending;
  logic       ready;

  // entry register
  logic         entry_valid;
  logic [127:0] entry_data;
  logic         entry_last;
  logic [1:0]   entry_user;

  // beat decode
  logic       accept;
  logic       mark;
  logic       row_end;
  logic       start;
  logic       start_error;
  logic       in_frame;
  logic       length_error;
  logic       stray_error;
  logic       cell_ok;
  logic       commit;
  logic       truncate;
  logic       new_enable;
  logic [7:0] new_last_row;
  logic [7:0] new_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= feat_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (feat_tvalid & ready) begin
      entry_data <= feat_tdata;
      entry_last <= feat_tlast;
      entry_user <= feat_tuser;
    end
  end

  assign accept = entry_valid;
  assign mark = entry_user[0];
  assign row_end = frame_scale ? (cell_x == 8'd119) : (cell_x == 8'd239);
  assign start = accept & mark;
  assign start_error = start & (frame_open | entry_last);
  assign in_frame = accept & ~mark & frame_open;
  assign length_error = in_frame & (entry_last != row_end);
  assign stray_error = accept & ~mark & ~frame_open & ~discard_counted;
  assign cell_ok = in_frame & ~length_error;
  assign commit = cell_ok & row_end & frame_enable;
  assign truncate = frame_open & frame_enable & (row_index != 8'd0) & (start | length_error);

  // configuration of a new frame
  always_comb begin
    if (entry_user[1]) begin
      new_enable = cfg_active_enable;
      new_last_row = {1'b0, cfg_active_height[7:1]} - 8'd1;
      new_count = cfg_active_count;
    end else begin
      new_enable = cfg_next_enable;
      new_last_row = cfg_next_height - 8'd1;
      new_count = cfg_next_count;
    end
  end

  assign frame_start_full = start & ~entry_user[1];

  // framing
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_enable <= 1'b0;
      frame_scale <= 1'b0;
      frame_last_row <= 8'd0;
      frame_count <= 8'd0;
      cell_x <= 8'd0;
      row_index <= 8'd0;
      discard_counted <= 1'b0;
      fill_slot <= 3'd0;
    end else if (start) begin
      frame_open <= ~entry_last;
      frame_enable <= new_enable;
      frame_scale <= entry_user[1];
      frame_last_row <= new_last_row;
      frame_count <= new_count;
      cell_x <= 8'd1;
      row_index <= 8'd0;
      discard_counted <= entry_last;
    end else if (length_error) begin
      frame_open <= 1'b0;
      cell_x <= 8'd0;
      discard_counted <= 1'b1;
    end else if (cell_ok) begin
      if (row_end) begin
        cell_x <= 8'd0;
        row_index <= row_index + 8'd1;
        if (frame_enable) begin
          fill_slot <= fill_slot + 3'd1;
        end
        if (row_index == frame_last_row) begin
          frame_open <= 1'b0;
          discard_counted <= 1'b0;
        end
      end else begin
        cell_x <= cell_x + 8'd1;
      end
    end else if (stray_error) begin
      discard_counted <= 1'b1;
    end
  end

  // error pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      feat_error <= 1'b0;
    end else begin
      feat_error <= start_error | length_error | stray_error;
    end
  end

  // line-buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= (start & ~entry_last & new_enable) | (cell_ok & frame_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_data <= entry_data;
      write_slot <= fill_slot;
      write_address <= start ? 8'd0 : cell_x;
    end
  end

  // row descriptors
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (commit & (fill_slot == 3'(s))) begin
        row_y[8*s +: 8] <= row_index;
        row_count[8*s +: 8] <= frame_count;
        row_scale[s] <= frame_scale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_last <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (commit & (fill_slot == 3'(s))) begin
          row_last[s] <= (row_index == frame_last_row);
        end else if (truncate & (fill_slot == 3'(s + 1))) begin
          row_last[s] <= 1'b1;
        end
      end
    end
  end

  // The row counts as held once its last cell is in the macro, one cycle after the commit.
  logic [3:0] held_next;

  assign held_next = rows_held + 4'(commit_pending) - 4'(row_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      rows_held <= 4'd0;
    end else begin
      commit_pending <= commit;
      rows_held <= held_next;
    end
  end

  // A beat with tlast may commit a row, and the beat after it then needs a free slot. Both the
  // registered beat and the one taken this cycle may do so, and the port bits only select
  // between the two precomputed answers.
  logic [3:0] held_ahead;

  assign held_ahead = held_next + 4'(accept & entry_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (feat_tvalid & ready & feat_tlast) begin
      ready <= held_ahead < 4'd7;
    end else begin
      ready <= held_ahead < 4'd8;
    end
  end

  assign feat_tready = ready & ~rst;
  assign feature_busy = entry_valid | frame_open | (rows_held != 4'd0) | commit_pending | write_enable;

endmodule
