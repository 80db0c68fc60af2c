// Feature line buffer: one cell row in each of eight macros, read through an output register
module tcd_line_buffer (
  input  logic         clk,

  // write side
  input  logic         write_enable,
  input  logic [2:0]   write_slot,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // read side
  input  logic         read_enable,
  input  logic [2:0]   read_slot,
  input  logic [7:0]   read_address,
  input  logic         read_capture,
  output logic [127:0] read_data
);

  localparam int SLOTS = 8;

  logic [127:0] macro_data [SLOTS];
  logic [3:0]   selected [SLOTS];
  logic [127:0] read_word;

  // The write side only writes a slot that holds no row, and the read side only reads held
  // rows, so the two never meet on one macro.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic write_here;
    logic read_here;

    assign write_here = write_enable & (write_slot == 3'(i));
    assign read_here = read_enable & (read_slot == 3'(i));

    // one select copy for each quarter of the word
    always_ff @(posedge clk) begin
      selected[i] <= {4{read_here}};
    end

    tcd_sram_256x128 u_sram (
      .clk     (clk),
      .ce_in   (write_here | read_here),
      .we_in   (write_here),
      .addr_in (write_here ? write_address : read_address),
      .wd_in   (write_data),
      .rd_out  (macro_data[i])
    );
  end

  // Read register
  // The macro output is late, so we register the selected word before it is spread over the
  // window's load register.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int q = 0; q < 4; q++) begin
        read_word[32*q +: 32] = read_word[32*q +: 32] | (macro_data[i][32*q +: 32] & {32{selected[i][q]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_data <= read_word;
    end
  end

endmodule
