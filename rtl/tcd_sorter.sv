// Sorts a row's candidates into a register list of the top 32, which the suppress unit shifts out.
// We read the row's bank one word a cycle and insert each word into the list. The rank of a word
// against every entry is registered a cycle before its insertion, corrected for the word inserted
// just ahead of it, so a word is taken every cycle.
module tcd_sorter (
  input  logic        clk,
  input  logic        rst,

  input  logic        row_ready,
  input  logic [8:0]  row_count,
  input  logic [7:0]  row_y,
  input  logic        row_scale,
  output logic        row_release,

  output logic        sort_read,
  output logic [7:0]  sort_address,
  input  logic [31:0] sort_data,

  output logic        list_ready,
  output logic        list_head_valid,
  output logic [31:0] list_head,
  output logic [7:0]  list_y,
  output logic        list_scale,
  input  logic        list_pop,
  input  logic        list_done,

  output logic        wake,
  output logic        busy
);

  localparam int LENGTH = 32;

  logic                row_active;
  logic                start;
  logic                complete;
  logic [7:0]          last_address;
  logic                reading;
  logic                read_pending;

  logic                incoming_valid;
  logic [31:0]         incoming_word;

  logic                insert_valid;
  logic [31:0]         insert_word;
  logic [LENGTH-1:0]   insert_ahead;

  logic [LENGTH-1:0]   list_valid;
  logic [31:0]         list_word [LENGTH];

  logic [LENGTH-1:0]   compare_ahead;
  logic                compare_insert;
  logic [LENGTH-1:0]   next_ahead;

  // Word a ranks before word b: higher score, then lower template ID, then lower x.
  function automatic logic ranks_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] rank_a;
    logic [31:0] rank_b;
    rank_a = {~a[15], a[14:0], ~a[23:16], ~a[31:24]};
    rank_b = {~b[15], b[14:0], ~b[23:16], ~b[31:24]};
    return rank_a > rank_b;
  endfunction

  // Row control
  assign start = row_ready & ~row_active;
  assign complete = row_active & ~list_ready & ~reading & ~read_pending
                  & ~incoming_valid & ~insert_valid;
  assign row_release = complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      list_ready <= 1'b0;
    end else if (start) begin
      row_active <= 1'b1;
    end else if (complete) begin
      list_ready <= 1'b1;
    end else if (list_done) begin
      row_active <= 1'b0;
      list_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_address <= row_count[7:0] - 8'd1;
      list_y <= row_y;
      list_scale <= row_scale;
    end
  end

  // Bank reads
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      sort_address <= 8'd0;
    end else if (start) begin
      reading <= row_count != 9'd0;
      sort_address <= 8'd0;
    end else if (reading) begin
      reading <= sort_address != last_address;
      sort_address <= sort_address + 8'd1;
    end
  end

  assign sort_read = reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      incoming_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      read_pending <= reading;
      incoming_valid <= read_pending;
      insert_valid <= incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      incoming_word <= sort_data;
    end
  end

  // Rank of the incoming word
  // Entry i after the pending insertion holds entry i-1, the inserted word or entry i, so its
  // compare is picked from the compares against the present list and the inserted word.
  always_comb begin
    for (int i = 0; i < LENGTH; i++) begin
      compare_ahead[i] = ~list_valid[i] | ranks_before(incoming_word, list_word[i]);
    end
  end

  assign compare_insert = ranks_before(incoming_word, insert_word);

  always_comb begin
    next_ahead[0] = (insert_valid & insert_ahead[0]) ? compare_insert : compare_ahead[0];
    for (int i = 1; i < LENGTH; i++) begin
      if (insert_valid && insert_ahead[i]) begin
        next_ahead[i] = insert_ahead[i-1] ? compare_ahead[i-1] : compare_insert;
      end else begin
        next_ahead[i] = compare_ahead[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      insert_word <= incoming_word;
      insert_ahead <= next_ahead;
    end
  end

  // Sorted list, inserted into while sorting and shifted out by the suppress unit
  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else if (insert_valid) begin
      list_valid[0] <= list_valid[0] | insert_ahead[0];
      for (int i = 1; i < LENGTH; i++) begin
        if (insert_ahead[i]) begin
          list_valid[i] <= ~insert_ahead[i-1] | list_valid[i-1];
        end
      end
    end else if (list_pop) begin
      list_valid <= {1'b0, list_valid[LENGTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      if (insert_ahead[0]) begin
        list_word[0] <= insert_word;
      end
      for (int i = 1; i < LENGTH; i++) begin
        if (insert_ahead[i]) begin
          list_word[i] <= insert_ahead[i-1] ? list_word[i-1] : insert_word;
        end
      end
    end else if (list_pop) begin
      for (int i = 0; i < LENGTH - 1; i++) begin
        list_word[i] <= list_word[i+1];
      end
    end
  end

  assign list_head_valid = list_valid[0];
  assign list_head = list_word[0];

  assign busy = row_active;
  assign wake = row_ready | row_active;

endmodule
