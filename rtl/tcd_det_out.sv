// Detection stream master with a four-word output FIFO.
// The newest kept detection waits in a hold register until the next keep or the end of its row,
// because only then is it known whether it carries det_tlast. A row without detections ends with
// one empty-row word. The suppress unit advances only while det_room is high, which leaves space
// for the two words that can still be on their way.
module tcd_det_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        event_keep,
  input  logic        event_end,
  input  logic [40:0] event_word,
  output logic        det_room,

  output logic        det_tvalid,
  input  logic        det_tready,
  output logic [63:0] det_tdata,
  output logic        det_tlast,

  output logic        busy
);

  localparam int DEPTH = 4;

  logic               hold_valid;
  logic [40:0]        hold_word;

  logic               push;
  logic [41:0]        push_word;

  logic [41:0]        fifo_word [DEPTH];
  logic [DEPTH-1:0]   fifo_last;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [DEPTH-1:0]   filled;
  logic [DEPTH-1:0]   filled_taken;
  logic [DEPTH-1:0]   filled_held;
  logic               taken;

  // Hold register
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (event_keep) begin
      hold_valid <= 1'b1;
    end else if (event_end) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_keep) begin
      hold_word <= event_word;
    end
  end

  // Push into the FIFO
  assign push = (event_keep & hold_valid) | event_end;
  assign push_word = hold_valid ? {1'b0, hold_word} : {1'b1, event_word[40:32], 32'd0};

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_last <= '0;
    end else if (push) begin
      fifo_last[write_pointer] <= event_end;
    end
  end

  // Pointers and fill level
  // det_tready arrives late in the cycle, so the fill level is kept as a thermometer code and
  // worked out for a beat taken and a beat not taken, and the port only selects between them.
  assign taken = det_tready & filled[0];
  assign filled_taken = push ? filled : {1'b0, filled[DEPTH-1:1]};
  assign filled_held = push ? {filled[DEPTH-2:0], 1'b1} : filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      filled <= '0;
      det_room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      if (taken) begin
        read_pointer <= read_pointer + 2'd1;
        filled <= filled_taken;
        det_room <= ~filled_taken[2];
      end else begin
        filled <= filled_held;
        det_room <= ~filled_held[2];
      end
    end
  end

  // Stream outputs
  assign det_tvalid = filled[0] & ~rst;
  assign det_tdata = {22'd0, fifo_word[read_pointer]};
  assign det_tlast = fifo_last[read_pointer];

  assign busy = hold_valid | filled[0];

endmodule
