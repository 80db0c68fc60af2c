// Template buffer: template input, six macros in two banks, and the weight staging.
// Each beat is registered on entry and checked a cycle later, so tmpl_tready is a flop that
// looks one beat ahead. Groups are written into the bank that the array is not reading,
// template t of a group into macro t mod 3 at word (t div 3)*72 + w. Each written group,
// and each template error, becomes an event that the sequencer takes in order, so a row
// whose group failed ends exactly there. The read side, on its own gated clock, stages two words for each
// template row and hands one weight byte per row and element to the array.
module tcd_template_buffer #(
  parameter int ROWS = 8
) (
  input  logic                clk,
  input  logic                read_clk,
  input  logic                rst,

  // template stream
  input  logic                tmpl_tvalid,
  output logic                tmpl_tready,
  input  logic [63:0]         tmpl_tdata,
  input  logic                tmpl_tlast,
  input  logic [0:0]          tmpl_tuser,
  output logic                tmpl_error,

  // sets and groups
  input  logic                set_grant,
  input  logic [7:0]          set_count,
  output logic                event_valid,
  output logic                event_abort,
  output logic                event_bank,
  input  logic                event_pop,
  input  logic                bank_release,
  input  logic                bank_release_id,

  // reads
  input  logic                weight_read,
  input  logic                weight_read_bank,
  input  logic [1:0]          weight_read_class,
  input  logic [7:0]          weight_read_address,

  // staging
  input  logic                weight_capture,
  input  logic                weight_capture_bank,
  input  logic [1:0]          weight_capture_class,
  input  logic                element_valid,
  input  logic [2:0]          weight_byte,
  input  logic                word_swap,
  output logic [ROWS*8-1:0]   row_weights
);

  localparam logic [1:0] M_START   = 2'd0;
  localparam logic [1:0] M_SET     = 2'd1;
  localparam logic [1:0] M_DISCARD = 2'd2;

  localparam logic [7:0] GROUP = 8'(ROWS);
  localparam int EVENTS = 4;

  // writer state
  logic [1:0]        mode;
  logic signed [2:0] credit;
  logic [7:0]        grant_count;
  logic [7:0]        count;
  logic [7:0]        group_base;
  logic [3:0]        template_index;
  logic [1:0]        template_macro;
  logic [7:0]        template_offset;
  logic [6:0]        word;
  logic              write_bank;
  logic [1:0]        occupied;
  logic              ready;

  // grant register
  logic              granted;
  logic [7:0]        granted_count;

  // entry register
  logic              entry_valid;
  logic [63:0]       entry_data;
  logic              entry_last;
  logic              entry_mark;

  // event queue
  logic [1:0]        event_list [EVENTS];
  logic [1:0]        event_read;
  logic [1:0]        event_write;
  logic [2:0]        event_count;

  // beat decode
  logic accept;
  logic mark;
  logic template_last;
  logic beat_last;
  logic group_last;
  logic start_set;
  logic fail_set;
  logic data_beat;
  logic length_error;
  logic group_done;
  logic push_abort;
  logic consume;

  // A grant takes effect one cycle after the sequencer gives it, so the look-ahead below
  // starts from local flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
      granted_count <= 8'd0;
    end else begin
      granted <= set_grant;
      granted_count <= set_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= tmpl_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tmpl_tvalid & ready) begin
      entry_data <= tmpl_tdata;
      entry_last <= tmpl_tlast;
      entry_mark <= tmpl_tuser[0];
    end
  end

  assign accept = entry_valid;
  assign mark = entry_mark;
  assign template_last = (template_index == 4'(ROWS - 1)) | ((group_base + 8'(template_index) + 8'd1) == count);
  assign beat_last = (word == 7'd71) & template_last;
  assign group_last = ((9'(group_base) + 9'(ROWS)) >= 9'(count));

  // A mark inside a set ends the set in progress and starts a new one with this beat,
  // unless the beat also carries tlast and is dropped.
  assign start_set = accept & mark & ((mode != M_SET) | ~entry_last);
  assign fail_set = accept & ~mark & (mode == M_START);
  assign data_beat = accept & ~mark & (mode == M_SET);
  assign length_error = data_beat & (entry_last != beat_last);
  assign group_done = data_beat & beat_last & entry_last;
  assign push_abort = fail_set | length_error | (accept & mark & (mode == M_SET)) | (start_set & entry_last);
  assign consume = start_set | fail_set;

  // writer
  logic [1:0]        mode_next;
  logic signed [2:0] credit_next;
  logic [1:0]        occupied_next;
  logic              write_bank_next;
  logic [6:0]        word_next;
  logic [3:0]        template_index_next;
  logic [2:0]        event_count_held;
  logic [2:0]        event_count_next;

  always_comb begin
    mode_next = mode;
    word_next = word;
    template_index_next = template_index;
    write_bank_next = write_bank;
    occupied_next = occupied;
    if (bank_release) begin
      occupied_next[bank_release_id] = 1'b0;
    end
    if (start_set) begin
      mode_next = entry_last ? M_DISCARD : M_SET;
      word_next = 7'd1;
      template_index_next = 4'd0;
    end else if (fail_set | length_error | (accept & mark)) begin
      mode_next = M_DISCARD;
    end else if (group_done) begin
      word_next = 7'd0;
      template_index_next = 4'd0;
      occupied_next[write_bank] = 1'b1;
      write_bank_next = ~write_bank;
      if (group_last) begin
        mode_next = M_START;
      end
    end else if (data_beat) begin
      if (word == 7'd71) begin
        word_next = 7'd0;
        template_index_next = template_index + 4'd1;
      end else begin
        word_next = word + 7'd1;
      end
    end
    credit_next = credit + (granted ? 3'sd1 : 3'sd0) - (consume ? 3'sd1 : 3'sd0);
    event_count_held = event_count + 3'(push_abort | group_done);
    event_count_next = event_count_held - 3'(event_pop);
  end

  // Room for one more beat in a writer state
  function automatic logic room(input logic [1:0]        room_mode,
                                input logic signed [2:0] room_credit,
                                input logic [2:0]        room_events,
                                input logic              group_start,
                                input logic              bank_free);
    if (room_mode == M_SET) begin
      return (room_events < 3'(EVENTS)) & (room_credit >= 3'sd0) & (~group_start | bank_free);
    end else begin
      return (room_events < 3'(EVENTS)) & (room_credit > 3'sd0) & bank_free;
    end
  endfunction

  // Look-ahead over a beat taken this cycle
  // The beat taken from the port this cycle is checked only in the next one, so tready for
  // the beat after it is worked out here for each value of its mark and tlast. Grants and
  // releases of the next cycle are left out, which can only hold a beat back. Word 71 is
  // reached only within a template, so the current template_last and group_last apply.
  // The sequencer's event_pop comes late as well, so each answer is also worked out with and
  // without a pop, and the pop and the port bits only select.
  logic       group_start_next;
  logic       beat_last_next;
  logic [3:0] room_ahead [2];
  logic [1:0] room_now;

  assign group_start_next = (word_next == 7'd0) & (template_index_next == 4'd0);
  assign beat_last_next = (word_next == 7'd71) & template_last;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0] events_after;

      events_after = event_count_held - 3'(p);
      room_now[p] = room(mode_next, credit_next, events_after, group_start_next, ~occupied_next[write_bank_next]);

      for (int v = 0; v < 4; v++) begin
        logic              ahead_mark;
        logic              ahead_last;
        logic              ahead_start;
        logic              ahead_fail;
        logic              ahead_data;
        logic              ahead_error;
        logic              ahead_done;
        logic              ahead_abort;
        logic [1:0]        ahead_mode;
        logic signed [2:0] ahead_credit;
        logic [2:0]        ahead_events;
        logic              ahead_group_start;
        logic              ahead_bank_free;

        ahead_mark = v[1];
        ahead_last = v[0];
        ahead_start = ahead_mark & ((mode_next != M_SET) | ~ahead_last);
        ahead_fail = ~ahead_mark & (mode_next == M_START);
        ahead_data = ~ahead_mark & (mode_next == M_SET);
        ahead_error = ahead_data & (ahead_last != beat_last_next);
        ahead_done = ahead_data & beat_last_next & ahead_last;
        ahead_abort = ahead_fail | ahead_error | (ahead_mark & (mode_next == M_SET)) | (ahead_start & ahead_last);

        if (ahead_start) begin
          ahead_mode = ahead_last ? M_DISCARD : M_SET;
        end else if (ahead_fail | ahead_error | ahead_mark) begin
          ahead_mode = M_DISCARD;
        end else if (ahead_done) begin
          ahead_mode = group_last ? M_START : M_SET;
        end else begin
          ahead_mode = mode_next;
        end

        ahead_credit = credit_next - ((ahead_start | ahead_fail) ? 3'sd1 : 3'sd0);
        ahead_events = events_after + 3'(ahead_abort | ahead_done);
        ahead_group_start = ahead_done | (~ahead_start & ~ahead_data & group_start_next);
        ahead_bank_free = ahead_done ? ~occupied_next[~write_bank_next] : ~occupied_next[write_bank_next];
        room_ahead[p][v] = room(ahead_mode, ahead_credit, ahead_events, ahead_group_start, ahead_bank_free);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= M_START;
      credit <= 3'sd0;
      grant_count <= 8'd0;
      count <= 8'd0;
      group_base <= 8'd0;
      template_index <= 4'd0;
      template_macro <= 2'd0;
      template_offset <= 8'd0;
      word <= 7'd0;
      write_bank <= 1'b0;
      occupied <= 2'b00;
      ready <= 1'b0;
      tmpl_error <= 1'b0;
    end else begin
      mode <= mode_next;
      credit <= credit_next;
      word <= word_next;
      template_index <= template_index_next;
      write_bank <= write_bank_next;
      occupied <= occupied_next;
      tmpl_error <= push_abort;

      // set count of the granted row
      if (granted) begin
        grant_count <= granted_count;
      end
      if (consume) begin
        count <= (credit > 3'sd0) ? grant_count : granted_count;
      end else if (granted & (credit < 3'sd0)) begin
        count <= granted_count;
      end

      // template placement
      if (start_set | group_done) begin
        template_macro <= 2'd0;
        template_offset <= 8'd0;
      end else if (data_beat & (word == 7'd71)) begin
        if (template_macro == 2'd2) begin
          template_macro <= 2'd0;
          template_offset <= template_offset + 8'd72;
        end else begin
          template_macro <= template_macro + 2'd1;
        end
      end

      // group position
      if (start_set) begin
        group_base <= 8'd0;
      end else if (group_done) begin
        group_base <= group_last ? 8'd0 : group_base + GROUP;
      end

      // The port bits and the pop only select among the precomputed answers.
      if (tmpl_tvalid & ready) begin
        ready <= room_ahead[event_pop][{tmpl_tuser[0], tmpl_tlast}];
      end else begin
        ready <= room_now[event_pop];
      end
    end
  end

  assign tmpl_tready = ready & ~rst;

  // event queue
  always_ff @(posedge clk) begin
    if (rst) begin
      event_read <= 2'd0;
      event_write <= 2'd0;
      event_count <= 3'd0;
    end else begin
      event_count <= event_count_next;
      if (push_abort | group_done) begin
        event_write <= event_write + 2'd1;
      end
      if (event_pop) begin
        event_read <= event_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_abort | group_done) begin
      event_list[event_write] <= {push_abort, write_bank};
    end
  end

  assign event_valid = (event_count != 3'd0);
  assign event_abort = event_list[event_read][1];
  assign event_bank = event_list[event_read][0];

  // write request
  logic        write_valid;
  logic        write_bank_q;
  logic [1:0]  write_macro;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= start_set | data_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_data <= entry_data;
      write_bank_q <= write_bank;
      write_macro <= start_set ? 2'd0 : template_macro;
      write_address <= start_set ? 8'd0 : template_offset + 8'(word);
    end
  end

  // macros, three a bank
  logic [63:0] read_data [6];

  for (genvar i = 0; i < 6; i++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = write_valid & (write_bank_q == 1'(i / 3)) & (write_macro == 2'(i % 3));
    assign read_here = weight_read & (weight_read_bank == 1'(i / 3)) & ((3 * int'(weight_read_class) + (i % 3)) < ROWS);

    tcd_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (write_here | read_here),
      .we_in   (write_here),
      .addr_in (write_here ? write_address : weight_read_address),
      .wd_in   (write_data),
      .rd_out  (read_data[i])
    );
  end

  // weight staging
  logic [63:0] next_word [ROWS];
  logic [63:0] current_word [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    always_ff @(posedge read_clk) begin
      if (weight_capture & (weight_capture_class == 2'(r / 3))) begin
        next_word[r] <= weight_capture_bank ? read_data[3 + r % 3] : read_data[r % 3];
      end
      if (word_swap) begin
        current_word[r] <= next_word[r];
      end
      if (element_valid) begin
        row_weights[8*r +: 8] <= current_word[r][8*weight_byte +: 8];
      end
    end
  end

endmodule
