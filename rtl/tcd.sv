// Template correlation detector with non-maximum suppression.
// Feature cells fill the line buffer, the sequencer runs passes of the correlation array over
// six feature rows against one template group, the scorer writes candidates into a ping-pong
// candidate buffer, and sort and suppress send the best non-overlapping matches of each row.
// A register ring on its own clock configures the core through a level handshake.
module tcd
  import tcd_pkg::*;
#(
  parameter int ROWS = 9
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic [127:0] feat_tdata,
  input  logic         feat_tlast,
  input  logic [1:0]   feat_tuser,

  input  logic         tmpl_tvalid,
  output logic         tmpl_tready,
  input  logic [63:0]  tmpl_tdata,
  input  logic         tmpl_tlast,
  input  logic [0:0]   tmpl_tuser,

  output logic         det_tvalid,
  input  logic         det_tready,
  output logic [63:0]  det_tdata,
  output logic         det_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic rst;
  logic ring_rst;

  tcd_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tcd_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // Root clock gates
  logic window_wake;
  logic array_wake;
  logic scorer_wake;
  logic candidate_wake;
  logic sorter_wake;
  logic suppress_wake;
  logic param_wake;
  logic window_clk;
  logic template_clk;
  logic array_clk;
  logic scorer_clk;
  logic candidate_clk;
  logic sorter_clk;
  logic suppress_clk;
  logic param_clk;

  tcd_clock_gate u_window_gate (
    .clk       (clk),
    .wake      (window_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  tcd_clock_gate u_template_gate (
    .clk       (clk),
    .wake      (window_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  tcd_clock_gate u_array_gate (
    .clk       (clk),
    .wake      (array_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  tcd_clock_gate u_scorer_gate (
    .clk       (clk),
    .wake      (scorer_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (scorer_clk)
  );

  tcd_clock_gate u_candidate_gate (
    .clk       (clk),
    .wake      (candidate_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  tcd_clock_gate u_sorter_gate (
    .clk       (clk),
    .wake      (sorter_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (sorter_clk)
  );

  tcd_clock_gate u_suppress_gate (
    .clk       (clk),
    .wake      (suppress_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (suppress_clk)
  );

  tcd_clock_gate u_param_gate (
    .clk       (clk),
    .wake      (param_wake),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (param_clk)
  );

  // Register ring and bridge
  logic                   access_start;
  logic                   access_write;
  logic [15:0]            access_addr;
  logic [WRITE_WIDTH-1:0] access_wdata;
  logic                   access_done;
  logic [1:0]             access_status;
  logic [31:0]            access_rdata;
  logic                   reg_access;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [WRITE_WIDTH-1:0] reg_wdata;
  logic                   reg_done;
  logic [1:0]             reg_status;
  logic [31:0]            reg_rdata;

  tcd_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata)
  );

  tcd_reg_bridge u_reg_bridge (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_status (access_status),
    .access_rdata  (access_rdata),
    .clk           (clk),
    .rst           (rst),
    .access_wake   (access_wake),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_status    (reg_status),
    .reg_rdata     (reg_rdata)
  );

  // Registers and parameter table
  logic                   cfg_next_enable;
  logic [7:0]             cfg_next_height;
  logic [7:0]             cfg_next_count;
  logic                   cfg_active_enable;
  logic [7:0]             cfg_active_height;
  logic [7:0]             cfg_active_count;
  logic                   frame_start_full;
  logic                   feat_error;
  logic                   tmpl_error;
  logic                   cand_drop;
  logic                   front_busy;
  logic                   back_busy;
  logic                   table_write;
  logic [7:0]             table_index;
  logic                   table_field;
  logic [WRITE_WIDTH-1:0] table_wdata;
  logic [31:0]            table_rdata;
  logic [7:0]             score_tid;
  logic [25:0]            score_bias;
  logic [3:0]             score_shift;
  logic [15:0]            score_threshold;

  tcd_regs #(
    .ROWS (ROWS)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_status        (reg_status),
    .reg_rdata         (reg_rdata),
    .cfg_next_enable   (cfg_next_enable),
    .cfg_next_height   (cfg_next_height),
    .cfg_next_count    (cfg_next_count),
    .cfg_active_enable (cfg_active_enable),
    .cfg_active_height (cfg_active_height),
    .cfg_active_count  (cfg_active_count),
    .frame_start_full  (frame_start_full),
    .feat_error        (feat_error),
    .tmpl_error        (tmpl_error),
    .cand_drop         (cand_drop),
    .front_busy        (front_busy),
    .back_busy         (back_busy),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_field       (table_field),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .table_wake        (table_wake)
  );

  // The scorer port reads in step with the scorer, whose wake also opens the table's clock.
  assign param_wake = scorer_wake | access_wake | table_wake;

  tcd_param_table #(
    .ROWS (ROWS)
  ) u_param_table (
    .clk             (param_clk),
    .rst             (rst),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_field     (table_field),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .score_tid       (score_tid),
    .score_bias      (score_bias),
    .score_shift     (score_shift),
    .score_threshold (score_threshold)
  );

  // Feature input and line buffer
  logic         line_write;
  logic [2:0]   line_write_slot;
  logic [7:0]   line_write_address;
  logic [127:0] line_write_data;
  logic [3:0]   rows_held;
  logic [7:0]   row_last;
  logic [7:0]   row_scale;
  logic [63:0]  row_y;
  logic [63:0]  row_count;
  logic         row_release;
  logic         feature_busy;
  logic         line_read;
  logic [2:0]   line_read_slot;
  logic [7:0]   line_read_address;
  logic         line_read_capture;
  logic [127:0] line_read_data;

  tcd_feature_in u_feature_in (
    .clk               (clk),
    .rst               (rst),
    .feat_tvalid       (feat_tvalid),
    .feat_tready       (feat_tready),
    .feat_tdata        (feat_tdata),
    .feat_tlast        (feat_tlast),
    .feat_tuser        (feat_tuser),
    .cfg_next_enable   (cfg_next_enable),
    .cfg_next_height   (cfg_next_height),
    .cfg_next_count    (cfg_next_count),
    .cfg_active_enable (cfg_active_enable),
    .cfg_active_height (cfg_active_height),
    .cfg_active_count  (cfg_active_count),
    .frame_start_full  (frame_start_full),
    .feat_error        (feat_error),
    .write_enable      (line_write),
    .write_slot        (line_write_slot),
    .write_address     (line_write_address),
    .write_data        (line_write_data),
    .rows_held         (rows_held),
    .row_last          (row_last),
    .row_scale         (row_scale),
    .row_y             (row_y),
    .row_count         (row_count),
    .row_release       (row_release),
    .feature_busy      (feature_busy)
  );

  tcd_line_buffer u_line_buffer (
    .clk           (clk),
    .write_enable  (line_write),
    .write_slot    (line_write_slot),
    .write_address (line_write_address),
    .write_data    (line_write_data),
    .read_enable   (line_read),
    .read_slot     (line_read_slot),
    .read_address  (line_read_address),
    .read_capture  (line_read_capture),
    .read_data     (line_read_data)
  );

  // Sequencer
  logic              set_grant;
  logic [7:0]        set_count;
  logic              event_valid;
  logic              event_abort;
  logic              event_bank;
  logic              event_pop;
  logic              bank_release;
  logic              bank_release_id;
  logic              load_valid;
  logic [3:0]        load_index;
  logic [3:0]        channel;
  logic              window_shift;
  logic              window_swap;
  logic              weight_read;
  logic              weight_read_bank;
  logic [1:0]        weight_read_class;
  logic [7:0]        weight_read_address;
  logic              weight_capture;
  logic              weight_capture_bank;
  logic [1:0]        weight_capture_class;
  logic [2:0]        weight_byte;
  logic              word_swap;
  logic              element_valid;
  logic              element_first;
  logic              element_last;
  logic [7:0]        pass_group_base;
  logic [4:0]        pass_block;
  logic [7:0]        pass_y;
  logic              pass_scale;
  logic [7:0]        pass_count;
  logic              pass_row_last;
  logic              token_request;
  logic [7:0]        token_y;
  logic              token_scale;
  logic              drain_free;
  logic              array_busy;

  tcd_sequencer #(
    .ROWS (ROWS)
  ) u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .rows_held            (rows_held),
    .row_last             (row_last),
    .row_scale            (row_scale),
    .row_y                (row_y),
    .row_count            (row_count),
    .row_release          (row_release),
    .feature_busy         (feature_busy),
    .set_grant            (set_grant),
    .set_count            (set_count),
    .event_valid          (event_valid),
    .event_abort          (event_abort),
    .event_bank           (event_bank),
    .event_pop            (event_pop),
    .bank_release         (bank_release),
    .bank_release_id      (bank_release_id),
    .line_read            (line_read),
    .line_read_slot       (line_read_slot),
    .line_read_address    (line_read_address),
    .line_read_capture    (line_read_capture),
    .load_valid           (load_valid),
    .load_index           (load_index),
    .channel              (channel),
    .window_shift         (window_shift),
    .window_swap          (window_swap),
    .weight_read          (weight_read),
    .weight_read_bank     (weight_read_bank),
    .weight_read_class    (weight_read_class),
    .weight_read_address  (weight_read_address),
    .weight_capture       (weight_capture),
    .weight_capture_bank  (weight_capture_bank),
    .weight_capture_class (weight_capture_class),
    .weight_byte          (weight_byte),
    .word_swap            (word_swap),
    .element_valid        (element_valid),
    .element_first        (element_first),
    .element_last         (element_last),
    .pass_group_base      (pass_group_base),
    .pass_block           (pass_block),
    .pass_y               (pass_y),
    .pass_scale           (pass_scale),
    .pass_count           (pass_count),
    .pass_row_last        (pass_row_last),
    .token_request        (token_request),
    .token_y              (token_y),
    .token_scale          (token_scale),
    .drain_free           (drain_free),
    .array_busy           (array_busy),
    .wake                 (window_wake),
    .front_busy           (front_busy)
  );

  // Window and template buffer
  logic [63:0]        lane_features;
  logic [ROWS*8-1:0]  row_weights;

  tcd_window u_window (
    .clk           (window_clk),
    .load_valid    (load_valid),
    .load_index    (load_index),
    .read_data     (line_read_data),
    .element_valid (element_valid),
    .channel       (channel),
    .window_shift  (window_shift),
    .window_swap   (window_swap),
    .lane_features (lane_features)
  );

  tcd_template_buffer #(
    .ROWS (ROWS)
  ) u_template_buffer (
    .clk                  (clk),
    .read_clk             (template_clk),
    .rst                  (rst),
    .tmpl_tvalid          (tmpl_tvalid),
    .tmpl_tready          (tmpl_tready),
    .tmpl_tdata           (tmpl_tdata),
    .tmpl_tlast           (tmpl_tlast),
    .tmpl_tuser           (tmpl_tuser),
    .tmpl_error           (tmpl_error),
    .set_grant            (set_grant),
    .set_count            (set_count),
    .event_valid          (event_valid),
    .event_abort          (event_abort),
    .event_bank           (event_bank),
    .event_pop            (event_pop),
    .bank_release         (bank_release),
    .bank_release_id      (bank_release_id),
    .weight_read          (weight_read),
    .weight_read_bank     (weight_read_bank),
    .weight_read_class    (weight_read_class),
    .weight_read_address  (weight_read_address),
    .weight_capture       (weight_capture),
    .weight_capture_bank  (weight_capture_bank),
    .weight_capture_class (weight_capture_class),
    .element_valid        (element_valid),
    .weight_byte          (weight_byte),
    .word_swap            (word_swap),
    .row_weights          (row_weights)
  );

  // Correlation array
  logic               drain_valid;
  logic               drain_ready;
  logic signed [25:0] drain_sum;
  logic [7:0]         drain_tid;
  logic [7:0]         drain_x;
  logic [7:0]         drain_y;
  logic               drain_scale;
  logic               drain_mask;
  logic               drain_row_end;
  logic               drain_wake;

  tcd_array #(
    .ROWS (ROWS)
  ) u_array (
    .clk             (array_clk),
    .rst             (rst),
    .element_valid   (element_valid),
    .element_first   (element_first),
    .element_last    (element_last),
    .lane_features   (lane_features),
    .row_weights     (row_weights),
    .pass_group_base (pass_group_base),
    .pass_block      (pass_block),
    .pass_y          (pass_y),
    .pass_scale      (pass_scale),
    .pass_count      (pass_count),
    .pass_row_last   (pass_row_last),
    .token_request   (token_request),
    .token_y         (token_y),
    .token_scale     (token_scale),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_sum       (drain_sum),
    .drain_tid       (drain_tid),
    .drain_x         (drain_x),
    .drain_y         (drain_y),
    .drain_scale     (drain_scale),
    .drain_mask      (drain_mask),
    .drain_row_end   (drain_row_end),
    .drain_wake      (drain_wake),
    .drain_free      (drain_free),
    .array_busy      (array_busy),
    .wake_in         (window_wake),
    .wake            (array_wake)
  );

  // Scorer and candidate buffer
  logic        cand_valid;
  logic [63:0] cand_word;
  logic        row_end;
  logic [7:0]  row_end_y;
  logic        row_end_scale;
  logic        row_swap;
  logic        scorer_busy;
  logic        bank_ready;
  logic [8:0]  bank_count;
  logic [7:0]  bank_y;
  logic        bank_scale;
  logic        bank_release_sort;
  logic        sort_read;
  logic [7:0]  sort_address;
  logic [31:0] sort_data;
  logic        candidate_busy;

  tcd_scorer u_scorer (
    .clk             (scorer_clk),
    .rst             (rst),
    .drain_wake      (drain_wake),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_sum       (drain_sum),
    .drain_tid       (drain_tid),
    .drain_x         (drain_x),
    .drain_y         (drain_y),
    .drain_scale     (drain_scale),
    .drain_mask      (drain_mask),
    .drain_row_end   (drain_row_end),
    .score_tid       (score_tid),
    .score_bias      (score_bias),
    .score_shift     (score_shift),
    .score_threshold (score_threshold),
    .cand_valid      (cand_valid),
    .cand_word       (cand_word),
    .row_end         (row_end),
    .row_end_y       (row_end_y),
    .row_end_scale   (row_end_scale),
    .row_swap        (row_swap),
    .wake            (scorer_wake),
    .busy            (scorer_busy)
  );

  tcd_candidate_buffer u_candidate_buffer (
    .clk           (candidate_clk),
    .sram_clk      (clk),
    .rst           (rst),
    .write_wake    (scorer_wake),
    .cand_valid    (cand_valid),
    .cand_word     (cand_word),
    .cand_drop     (cand_drop),
    .row_end       (row_end),
    .row_end_y     (row_end_y),
    .row_end_scale (row_end_scale),
    .row_swap      (row_swap),
    .row_ready     (bank_ready),
    .row_count     (bank_count),
    .row_y         (bank_y),
    .row_scale     (bank_scale),
    .row_release   (bank_release_sort),
    .sort_read     (sort_read),
    .sort_address  (sort_address),
    .sort_data     (sort_data),
    .wake          (candidate_wake),
    .busy          (candidate_busy)
  );

  // Sort and suppress
  logic        list_ready;
  logic        list_head_valid;
  logic [31:0] list_head;
  logic [7:0]  list_y;
  logic        list_scale;
  logic        list_pop;
  logic        list_done;
  logic        sorter_busy;
  logic        det_room;
  logic        event_keep;
  logic        event_end;
  logic [40:0] event_word;
  logic        suppress_busy;
  logic        det_busy;

  tcd_sorter u_sorter (
    .clk             (sorter_clk),
    .rst             (rst),
    .row_ready       (bank_ready),
    .row_count       (bank_count),
    .row_y           (bank_y),
    .row_scale       (bank_scale),
    .row_release     (bank_release_sort),
    .sort_read       (sort_read),
    .sort_address    (sort_address),
    .sort_data       (sort_data),
    .list_ready      (list_ready),
    .list_head_valid (list_head_valid),
    .list_head       (list_head),
    .list_y          (list_y),
    .list_scale      (list_scale),
    .list_pop        (list_pop),
    .list_done       (list_done),
    .wake            (sorter_wake),
    .busy            (sorter_busy)
  );

  tcd_suppress u_suppress (
    .clk             (suppress_clk),
    .rst             (rst),
    .list_ready      (list_ready),
    .list_head_valid (list_head_valid),
    .list_head       (list_head),
    .list_y          (list_y),
    .list_scale      (list_scale),
    .list_pop        (list_pop),
    .list_done       (list_done),
    .det_room        (det_room),
    .event_keep      (event_keep),
    .event_end       (event_end),
    .event_word      (event_word),
    .wake            (suppress_wake),
    .busy            (suppress_busy)
  );

  tcd_det_out u_det_out (
    .clk        (clk),
    .rst        (rst),
    .event_keep (event_keep),
    .event_end  (event_end),
    .event_word (event_word),
    .det_room   (det_room),
    .det_tvalid (det_tvalid),
    .det_tready (det_tready),
    .det_tdata  (det_tdata),
    .det_tlast  (det_tlast),
    .busy       (det_busy)
  );

  assign back_busy = scorer_busy | candidate_busy | sorter_busy | suppress_busy | det_busy;

  // Scan chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
