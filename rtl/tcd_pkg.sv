// Constants shared by the units of the detector
package tcd_pkg;

  // Register addresses
  localparam logic [15:0] ADDR_ID          = 16'h000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h001;
  localparam logic [15:0] ADDR_HEIGHT      = 16'h002;
  localparam logic [15:0] ADDR_COUNT       = 16'h003;
  localparam logic [15:0] ADDR_COMMIT      = 16'h004;
  localparam logic [15:0] ADDR_STATUS      = 16'h005;
  localparam logic [15:0] ADDR_ACTIVE      = 16'h006;
  localparam logic [15:0] ADDR_FEAT_ERRORS = 16'h008;
  localparam logic [15:0] ADDR_TMPL_ERRORS = 16'h009;
  localparam logic [15:0] ADDR_CAND_DROPS  = 16'h00A;
  localparam logic [15:0] ADDR_TABLE       = 16'h400;

  // Identity, R in the low byte
  localparam logic [23:0] ID_PREFIX = 24'h544344;

  // Response status
  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET    = 2'd1;
  localparam logic [1:0] STATUS_REFUSED     = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  // Frame height
  localparam logic [7:0] HEIGHT_RESET = 8'd136;
  localparam logic [7:0] HEIGHT_MIN   = 8'd12;

  // Parameter fields
  localparam int BIAS_WIDTH      = 26;
  localparam int SHIFT_WIDTH     = 4;
  localparam int THRESHOLD_WIDTH = 16;

  // Widest field that a register write sets
  localparam int WRITE_WIDTH = BIAS_WIDTH;

endpackage
