// Register ring node of one instance. Every packet is passed on after one register, and the
// hop count of a request drops by one. A request that arrives with hop count 0 is taken: the
// node holds its address and data while the register bridge runs the core access, and then
// sends the response packet in its place. Packets that arrive meanwhile are discarded.
module tcd_ring_node
  import tcd_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Access through the bridge
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [WRITE_WIDTH-1:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    START,
    WAIT,
    REPLY
  } node_state_t;

  node_state_t state;

  logic        data_phase;
  logic        forward_pending;
  logic        header;
  logic        request;
  logic        request_here;
  logic        forward_header;
  logic        forward;
  logic        reply_header;
  logic        reply_data;
  logic [3:0]  hop_next;
  logic [31:0] forward_word;

  // Header decode
  assign header = ring_in_valid & ~data_phase;
  assign request = header & ~ring_in_data[31];
  assign request_here = request & (ring_in_data[29:26] == 4'd0);
  assign hop_next = ring_in_data[29:26] - 4'd1;

  // Forwarding
  assign forward_header = header & (state == IDLE) & ~request_here;
  assign forward = forward_header | (forward_pending & ring_in_valid);
  assign forward_word = request ? {ring_in_data[31:30], hop_next, ring_in_data[25:0]} : ring_in_data;

  // Response
  assign reply_header = (state == WAIT) & access_done;
  assign reply_data = state == REPLY;
  assign access_start = state == START;

  // Packet phase
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_phase <= 1'b0;
      forward_pending <= 1'b0;
    end else begin
      data_phase <= header;
      forward_pending <= forward_header;
    end
  end

  // Own request
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_here) begin
            state <= TAKE_DATA;
          end
        end
        TAKE_DATA: state <= START;
        START: state <= WAIT;
        WAIT: begin
          if (access_done) begin
            state <= REPLY;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Request fields, held while the access runs
  always_ff @(posedge ring_clk) begin
    if ((state == IDLE) & request_here) begin
      access_write <= ring_in_data[30];
      access_addr <= ring_in_data[15:0];
    end
    if (state == TAKE_DATA) begin
      access_wdata <= ring_in_data[WRITE_WIDTH-1:0];
    end
  end

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | reply_header | reply_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_header) begin
      ring_out_data <= {1'b1, access_write, 4'd0, access_status, 8'd0, access_addr};
    end else if (reply_data) begin
      ring_out_data <= access_rdata;
    end else begin
      ring_out_data <= forward_word;
    end
  end

endmodule
