// Two candidate banks, ping-pong by row: the scorer writes one while the sorter reads the other.
// The row-end request swaps the banks only once the sorter has released the bank it was reading,
// and the count, y and scale of the closed row travel with it. Candidates past the 256th of a
// row are not written and are reported on cand_drop.
module tcd_candidate_buffer (
  input  logic        clk,
  input  logic        sram_clk,
  input  logic        rst,

  input  logic        write_wake,
  input  logic        cand_valid,
  input  logic [63:0] cand_word,
  output logic        cand_drop,
  input  logic        row_end,
  input  logic [7:0]  row_end_y,
  input  logic        row_end_scale,
  output logic        row_swap,

  output logic        row_ready,
  output logic [8:0]  row_count,
  output logic [7:0]  row_y,
  output logic        row_scale,
  input  logic        row_release,
  input  logic        sort_read,
  input  logic [7:0]  sort_address,
  output logic [31:0] sort_data,

  output logic        wake,
  output logic        busy
);

  logic               write_bank;
  logic [8:0]         write_count;
  logic               write_enable;

  logic               bank0_enable;
  logic               bank0_write;
  logic [7:0]         bank0_address;
  logic [63:0]        bank0_data;
  logic               bank1_enable;
  logic               bank1_write;
  logic [7:0]         bank1_address;
  logic [63:0]        bank1_data;

  // Write side
  assign write_enable = cand_valid & ~write_count[8];
  assign cand_drop = cand_valid & write_count[8];
  assign row_swap = row_end & ~row_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      write_count <= 9'd0;
    end else if (row_swap) begin
      write_bank <= ~write_bank;
      write_count <= 9'd0;
    end else if (write_enable) begin
      write_count <= write_count + 9'd1;
    end
  end

  // Closed row
  always_ff @(posedge clk) begin
    if (rst) begin
      row_ready <= 1'b0;
    end else if (row_swap) begin
      row_ready <= 1'b1;
    end else if (row_release) begin
      row_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_swap) begin
      row_count <= write_count;
      row_y <= row_end_y;
      row_scale <= row_end_scale;
    end
  end

  // Banks
  assign bank0_enable = write_bank ? sort_read : write_enable;
  assign bank0_write = ~write_bank & write_enable;
  assign bank0_address = write_bank ? sort_address : write_count[7:0];
  assign bank1_enable = write_bank ? write_enable : sort_read;
  assign bank1_write = write_bank & write_enable;
  assign bank1_address = write_bank ? write_count[7:0] : sort_address;

  tcd_sram_256x64 u_bank0 (
    .clk     (sram_clk),
    .ce_in   (bank0_enable),
    .we_in   (bank0_write),
    .addr_in (bank0_address),
    .wd_in   (cand_word),
    .rd_out  (bank0_data)
  );

  tcd_sram_256x64 u_bank1 (
    .clk     (sram_clk),
    .ce_in   (bank1_enable),
    .we_in   (bank1_write),
    .addr_in (bank1_address),
    .wd_in   (cand_word),
    .rd_out  (bank1_data)
  );

  // The sorter ranks by score, template ID and x alone and takes y and scale from the row.
  assign sort_data = write_bank ? bank0_data[31:0] : bank1_data[31:0];

  assign busy = row_ready;
  assign wake = write_wake | row_ready;

endmodule
