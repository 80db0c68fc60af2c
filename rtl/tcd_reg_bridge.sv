// Level handshake that carries one register access from ring_clk into the core clock. The ring
// side raises req while the node holds the address and data, and the core side takes them once
// it sees req, runs the access and raises ack while the registers hold the result. Each side
// lowers its level after seeing the other's fall, and the core acts only on a req that it has
// seen low since its own reset ended. While the core is in reset the ring side answers status 1.
module tcd_reg_bridge
  import tcd_pkg::*;
(
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [WRITE_WIDTH-1:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic        access_wake,
  output logic        reg_access,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [WRITE_WIDTH-1:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  logic req;
  logic pending;
  logic ack_seen;
  logic core_in_reset;
  logic wanted;
  logic raise;
  logic answer;
  logic abort;

  logic ack;
  logic req_seen;
  logic req_low_seen;
  logic start;

  // Ring side synchronizers
  tcd_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  tcd_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (rst),
    .data_out (core_in_reset)
  );

  // Ring side handshake
  assign wanted = access_start | pending;
  assign raise = wanted & ~ack_seen & ~core_in_reset;
  assign answer = req & ack_seen;
  assign abort = (wanted | req) & core_in_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b0;
      req <= 1'b0;
      access_done <= 1'b0;
    end else begin
      pending <= wanted & ~raise & ~abort;
      req <= (req & ~answer & ~abort) | raise;
      access_done <= answer | abort;
    end
  end

  // Result capture, held until the next access
  always_ff @(posedge ring_clk) begin
    if (answer) begin
      access_status <= reg_status;
      access_rdata <= reg_rdata;
    end else if (abort) begin
      access_status <= STATUS_IN_RESET;
    end
  end

  // Core side synchronizer
  tcd_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (req),
    .data_out (req_seen)
  );

  // Core side handshake
  // A ring reset lasts longer than a core access (8 clk cycles against 6), so req can never
  // fall and rise again while an access runs, and the core side needs no busy state.
  assign start = req_seen & req_low_seen;

  // The parameter table's gated clock needs its first edge at the end of reg_access's cycle,
  // and its gate registers the enable, so the wake comes a cycle ahead.
  assign access_wake = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_low_seen <= 1'b0;
      ack <= 1'b0;
      reg_access <= 1'b0;
    end else begin
      req_low_seen <= (req_low_seen & ~start) | ~req_seen;
      reg_access <= start;
      ack <= (ack | reg_done) & req_seen;
    end
  end

  // Request capture
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= access_write;
      reg_addr <= access_addr;
      reg_wdata <= access_wdata;
    end
  end

endmodule
