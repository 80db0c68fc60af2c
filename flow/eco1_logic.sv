// Logic that functional ECO 1 adds to the routed block: the row limit's register, decode, status and read
// data in the register unit, and the row's keep count in the suppress unit. Every input is a net that the
// block already carries (inverted register outputs end in _n), and every output drives the D pin of a new
// or changed flip-flop. New registers hold through a multiplexer, since they hang on existing clock leaves.
module eco1_logic (
  // Suppress unit
  input  logic       keep_n,
  input  logic       keep_room,
  input  logic       previous_overlap_d,
  input  logic       row_active_n,
  input  logic       list_ready_n,
  input  logic [5:0] row_keeps_n,
  input  logic       limit_reached_n,
  input  logic       suppress_rst_n,
  output logic       previous_overlap_next,
  output logic [5:0] row_keeps_next,
  output logic       limit_reached_next,

  // Register unit
  input  logic        regs_rst_n,
  input  logic        reg_access_n,
  input  logic [15:0] reg_addr_n,
  input  logic [5:0]  reg_wdata_n,
  input  logic        reg_write_n,
  input  logic        step_apply_n,
  input  logic        busy_n,
  input  logic [1:0]  status_n,
  input  logic [1:0]  status_d,
  input  logic [5:0]  reg_rdata_d,
  input  logic        select_row_limit_n,
  input  logic [5:0]  row_limit_n,
  output logic        select_row_limit_next,
  output logic [5:0]  row_limit_next,
  output logic [1:0]  status_next,
  output logic [5:0]  reg_rdata_next
);

  // Row limit in the suppress unit
  logic [5:0] row_keeps;
  logic [5:0] row_limit;
  logic       at_limit;
  logic       limit_reached;
  logic       clear;

  assign row_keeps = ~row_keeps_n;
  assign row_limit = ~row_limit_n;
  assign limit_reached = ~limit_reached_n;
  assign at_limit = row_keeps == row_limit - 6'd1;
  assign clear = ~suppress_rst_n | (row_active_n & ~list_ready_n);

  assign previous_overlap_next = previous_overlap_d | (~keep_n & at_limit) | limit_reached;
  assign row_keeps_next = clear ? 6'd0 : keep_room ? row_keeps + 6'd1 : row_keeps;
  assign limit_reached_next = clear ? 1'b0 : keep_room ? limit_reached | at_limit : limit_reached;

  // ROW_LIMIT in the register unit
  logic select_row_limit;
  logic write_legal;
  logic refused;
  logic read_served;
  logic [5:0] wdata;

  assign select_row_limit = ~select_row_limit_n;
  assign wdata = ~reg_wdata_n;
  assign write_legal = (wdata != 6'd0) & (wdata <= 6'd32);
  assign refused = ~busy_n | ~write_legal;

  assign select_row_limit_next = ~reg_access_n ? (~reg_addr_n == 16'h0007) : select_row_limit;
  assign row_limit_next = ~regs_rst_n ? 6'd32
                        : (~step_apply_n & ~reg_write_n & select_row_limit & busy_n & write_legal) ? wdata
                        : row_limit;

  // Status 2 for a refused write, else 0, ahead of the decode of the other addresses
  assign status_next[0] = (~step_apply_n & select_row_limit) ? 1'b0 : status_d[0];
  assign status_next[1] = (~step_apply_n & select_row_limit) ? (~reg_write_n & refused) : status_d[1];

  // The read multiplexer's last stage
  assign read_served = select_row_limit & reg_write_n & status_n[0] & status_n[1];
  assign reg_rdata_next = reg_rdata_d | ({6{read_served}} & row_limit);

endmodule
