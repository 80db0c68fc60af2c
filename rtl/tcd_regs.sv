// Configuration and status registers of the core, reached from the ring through the bridge.
// An access takes four cycles: the address is decoded, then the write is applied and the
// status decided, then the parameter table finishes its read, then the read data and status
// are registered and held for the bridge until the next access. CONTROL, HEIGHT and COUNT are
// shadows that COMMIT arms, and the armed set is copied into the active set at the first cell
// of a full-scale frame.
module tcd_regs
  import tcd_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic        clk,
  input  logic        rst,

  // Access from the bridge
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [WRITE_WIDTH-1:0] reg_wdata,
  output logic        reg_done,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic        cfg_next_enable,
  output logic [7:0]  cfg_next_height,
  output logic [7:0]  cfg_next_count,
  output logic        cfg_active_enable,
  output logic [7:0]  cfg_active_height,
  output logic [7:0]  cfg_active_count,
  input  logic        frame_start_full,

  // Events and busy
  input  logic        feat_error,
  input  logic        tmpl_error,
  input  logic        cand_drop,
  input  logic        front_busy,
  input  logic        back_busy,

  // Parameter table
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic        table_field,
  output logic [WRITE_WIDTH-1:0] table_wdata,
  input  logic [31:0] table_rdata,
  output logic        table_wake
);

  localparam int ENTRIES = 16 * ROWS;
  localparam logic [7:0] COUNT_RESET = 8'(ENTRIES);

  logic        step_apply;
  logic        step_read;
  logic        step_reply;

  logic        select_id;
  logic        select_control;
  logic        select_height;
  logic        select_count;
  logic        select_commit;
  logic        select_status;
  logic        select_active;
  logic        select_feat_errors;
  logic        select_tmpl_errors;
  logic        select_cand_drops;
  logic        select_table;
  logic        select_none;
  logic        height_legal;
  logic        count_legal;

  logic        write_apply;
  logic        refused;
  logic [1:0]  status;
  logic [31:0] read_value;

  logic        busy;
  logic        armed;
  logic        shadow_enable;
  logic [7:0]  shadow_height;
  logic [7:0]  shadow_count;

  logic [15:0] feat_errors;
  logic [15:0] tmpl_errors;
  logic [15:0] cand_drops;

  // Access steps
  always_ff @(posedge clk) begin
    if (rst) begin
      step_apply <= 1'b0;
      step_read <= 1'b0;
      step_reply <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      step_apply <= reg_access;
      step_read <= step_apply;
      step_reply <= step_read;
      reg_done <= step_reply;
    end
  end

  // Address decode
  always_ff @(posedge clk) begin
    if (reg_access) begin
      select_id <= reg_addr == ADDR_ID;
      select_control <= reg_addr == ADDR_CONTROL;
      select_height <= reg_addr == ADDR_HEIGHT;
      select_count <= reg_addr == ADDR_COUNT;
      select_commit <= reg_addr == ADDR_COMMIT;
      select_status <= reg_addr == ADDR_STATUS;
      select_active <= reg_addr == ADDR_ACTIVE;
      select_feat_errors <= reg_addr == ADDR_FEAT_ERRORS;
      select_tmpl_errors <= reg_addr == ADDR_TMPL_ERRORS;
      select_cand_drops <= reg_addr == ADDR_CAND_DROPS;
      select_table <= (reg_addr[15:10] == ADDR_TABLE[15:10]) & (reg_addr[9:1] < 9'(ENTRIES));
      height_legal <= reg_wdata[7:0] >= HEIGHT_MIN;
      count_legal <= (reg_wdata[7:0] != 8'd0) & (reg_wdata[7:0] <= COUNT_RESET);
    end
  end

  assign select_none = ~(select_id | select_control | select_height | select_count | select_commit
                         | select_status | select_active | select_feat_errors | select_tmpl_errors
                         | select_cand_drops | select_table);

  // Parameter table port
  // The table runs on a gated clock that must tick from the decode through the read's last
  // register, so the wake covers the access until its reply step.
  assign table_wake = reg_access | step_apply | step_read;
  assign table_index = reg_addr[8:1];
  assign table_field = reg_addr[0];
  assign table_wdata = reg_wdata;

  // Write and status
  assign write_apply = step_apply & reg_write;
  assign refused = (select_table & busy) | (select_height & ~height_legal) | (select_count & ~count_legal);
  assign table_write = write_apply & select_table & ~busy;

  always_ff @(posedge clk) begin
    if (step_apply) begin
      if (select_none) begin
        status <= STATUS_NO_REGISTER;
      end else if (reg_write & refused) begin
        status <= STATUS_REFUSED;
      end else begin
        status <= STATUS_DONE;
      end
    end
  end

  // Busy level
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= front_busy | back_busy;
    end
  end

  // Shadow set
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_enable <= 1'b0;
      shadow_height <= HEIGHT_RESET;
      shadow_count <= COUNT_RESET;
    end else begin
      if (write_apply & select_control) begin
        shadow_enable <= reg_wdata[0];
      end
      if (write_apply & select_height & height_legal) begin
        shadow_height <= reg_wdata[7:0];
      end
      if (write_apply & select_count & count_legal) begin
        shadow_count <= reg_wdata[7:0];
      end
    end
  end

  // Commit and copy to the active set
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      cfg_active_enable <= 1'b0;
      cfg_active_height <= HEIGHT_RESET;
      cfg_active_count <= COUNT_RESET;
    end else begin
      armed <= (armed & ~frame_start_full) | (write_apply & select_commit & reg_wdata[0]);
      if (frame_start_full & armed) begin
        cfg_active_enable <= shadow_enable;
        cfg_active_height <= shadow_height;
        cfg_active_count <= shadow_count;
      end
    end
  end

  assign cfg_next_enable = armed ? shadow_enable : cfg_active_enable;
  assign cfg_next_height = armed ? shadow_height : cfg_active_height;
  assign cfg_next_count = armed ? shadow_count : cfg_active_count;

  // Event counters, a write clears
  always_ff @(posedge clk) begin
    if (rst | (write_apply & select_feat_errors)) begin
      feat_errors <= '0;
    end else if (feat_error & (feat_errors != 16'hFFFF)) begin
      feat_errors <= feat_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (write_apply & select_tmpl_errors)) begin
      tmpl_errors <= '0;
    end else if (tmpl_error & (tmpl_errors != 16'hFFFF)) begin
      tmpl_errors <= tmpl_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (write_apply & select_cand_drops)) begin
      cand_drops <= '0;
    end else if (cand_drop & (cand_drops != 16'hFFFF)) begin
      cand_drops <= cand_drops + 16'd1;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    read_value |= {32{select_id}} & {ID_PREFIX, 8'(ROWS)};
    read_value |= {32{select_control}} & {31'd0, shadow_enable};
    read_value |= {32{select_height}} & {24'd0, shadow_height};
    read_value |= {32{select_count}} & {24'd0, shadow_count};
    read_value |= {32{select_commit}} & {31'd0, armed};
    read_value |= {32{select_status}} & {30'd0, cfg_active_enable, busy};
    read_value |= {32{select_active}} & {15'd0, cfg_active_enable, cfg_active_count, cfg_active_height};
    read_value |= {32{select_feat_errors}} & {16'd0, feat_errors};
    read_value |= {32{select_tmpl_errors}} & {16'd0, tmpl_errors};
    read_value |= {32{select_cand_drops}} & {16'd0, cand_drops};
    read_value |= {32{select_table}} & table_rdata;
  end

  // Result, held for the bridge until the next access
  always_ff @(posedge clk) begin
    if (step_reply) begin
      reg_status <= status;
      if (reg_write | (status != STATUS_DONE)) begin
        reg_rdata <= '0;
      end else begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
