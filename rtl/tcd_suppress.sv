// Greedy suppression of a row's sorted candidates against the 16-entry kept list, one a cycle.
// A candidate is kept and written into the ring of entries unless it overlaps a valid entry.
// We register the overlaps of the next candidate a cycle ahead, so the decision reduces registered
// bits only, and fold the current keep into them: the entry it overwrites is masked and the kept
// word is compared on its own.
module tcd_suppress (
  input  logic        clk,
  input  logic        rst,

  input  logic        list_ready,
  input  logic        list_head_valid,
  input  logic [31:0] list_head,
  input  logic [7:0]  list_y,
  input  logic        list_scale,
  output logic        list_pop,
  output logic        list_done,

  input  logic        det_room,
  output logic        event_keep,
  output logic        event_end,
  output logic [40:0] event_word,

  output logic        wake,
  output logic        busy
);

  localparam int ENTRIES = 16;

  logic                row_active;
  logic [7:0]          row_y;
  logic                row_scale;
  logic                start;
  logic                close;

  logic [ENTRIES-1:0]  entry_valid;
  logic [7:0]          entry_x [ENTRIES];
  logic [7:0]          entry_y [ENTRIES];
  logic [ENTRIES-1:0]  entry_row_near;
  logic [ENTRIES-1:0]  write_slot;

  logic                decide_valid;
  logic [31:0]         decide_word;
  logic [ENTRIES-1:0]  stored_overlap;
  logic                previous_overlap;
  logic                keep;

  logic [ENTRIES-1:0]  next_overlap;
  logic                next_previous_overlap;

  // Columns at most one apart from the head
  // We form the head's neighbour columns once, so each entry needs only equality compares.
  logic [8:0] head_column;
  logic [8:0] head_column_below;
  logic [8:0] head_column_above;

  assign head_column = {1'b0, list_head[31:24]};
  assign head_column_below = head_column - 9'd1;
  assign head_column_above = head_column + 9'd1;

  function automatic logic column_near(input logic [7:0] x);
    return ({1'b0, x} == head_column) | ({1'b0, x} == head_column_below) | ({1'b0, x} == head_column_above);
  endfunction

  // Row handover
  assign start = ~row_active & list_ready;
  assign list_pop = row_active & list_head_valid & det_room;
  assign close = row_active & ~list_head_valid & ~decide_valid & det_room;
  assign list_done = close;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
    end else if (start) begin
      row_active <= 1'b1;
    end else if (close) begin
      row_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_y <= list_y;
      row_scale <= list_scale;
    end
  end

  // Keep decision
  assign keep = decide_valid & ~(|stored_overlap) & ~previous_overlap;

  // Kept list, cleared by the first row of a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_slot <= ENTRIES'(1);
    end else if (start && list_y == 8'd0) begin
      entry_valid <= '0;
      write_slot <= ENTRIES'(1);
    end else if (keep && det_room) begin
      entry_valid <= entry_valid | write_slot;
      write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (keep && det_room && write_slot[i]) begin
        entry_x[i] <= decide_word[31:24];
        entry_y[i] <= row_y;
      end
    end
  end

  // Row distance of each entry
  // The row of an entry and the current row are both fixed while a row runs, so we work out
  // once per entry whether the entry is in row y or y - 1: when the row starts, and when the
  // entry is written from the current row.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (start) begin
        entry_row_near[i] <= (entry_y[i] == list_y) | (entry_y[i] == list_y - 8'd1);
      end else if (keep && det_room && write_slot[i]) begin
        entry_row_near[i] <= 1'b1;
      end
    end
  end

  // Overlaps of the next candidate
  // The entry that this cycle's keep overwrites is masked, because the next candidate is decided
  // against the list without it. The word that replaces it is compared in next_previous_overlap.
  // Entries come from this row or earlier rows of the frame, so a row distance of at most one
  // means row y or y - 1.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_overlap[i] = entry_valid[i]
                      & entry_row_near[i]
                      & column_near(entry_x[i])
                      & ~(keep & write_slot[i]);
    end
  end

  assign next_previous_overlap = keep & column_near(decide_word[31:24]);

  // Decide stage
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else if (det_room) begin
      decide_valid <= list_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (det_room) begin
      decide_word <= list_head;
      stored_overlap <= next_overlap;
      previous_overlap <= next_previous_overlap;
    end
  end

  // Events to the detection output
  always_ff @(posedge clk) begin
    if (rst) begin
      event_keep <= 1'b0;
      event_end <= 1'b0;
    end else begin
      event_keep <= keep & det_room;
      event_end <= close;
    end
  end

  always_ff @(posedge clk) begin
    event_word <= {row_scale, row_y, decide_word};
  end

  assign busy = row_active | event_keep | event_end;
  assign wake = list_ready | busy;

endmodule
