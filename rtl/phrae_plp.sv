// Phrae-PLP power-loss-protection flush engine
module phrae_plp #(
  parameter int NUM_DIES = 32
) (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // power fail and status
  input  logic         power_fail,
  output logic         flush_done,

  // write-buffer stream
  input  logic [127:0] wb_tdata,
  input  logic         wb_tvalid,
  output logic         wb_tready,
  input  logic         wb_tlast,
  input  logic [32:0]  wb_tuser,
  input  logic         wb_end,

  // map-delta port
  input  logic [63:0]  delta_data,
  input  logic         delta_valid,
  output logic         delta_ready,

  // egress port 0
  output logic [127:0] eg0_data,
  output logic         eg0_valid,
  input  logic         eg0_ready,
  output logic         eg0_last,
  output logic [3:0]   eg0_die,
  output logic [23:0]  eg0_page,
  output logic [1:0]   eg0_kind,

  // egress port 1
  output logic [127:0] eg1_data,
  output logic         eg1_valid,
  input  logic         eg1_ready,
  output logic         eg1_last,
  output logic [3:0]   eg1_die,
  output logic [23:0]  eg1_page,
  output logic [1:0]   eg1_kind,

  // egress port 2
  output logic [127:0] eg2_data,
  output logic         eg2_valid,
  input  logic         eg2_ready,
  output logic         eg2_last,
  output logic [3:0]   eg2_die,
  output logic [23:0]  eg2_page,
  output logic [1:0]   eg2_kind,

  // egress port 3
  output logic [127:0] eg3_data,
  output logic         eg3_valid,
  input  logic         eg3_ready,
  output logic         eg3_last,
  output logic [3:0]   eg3_die,
  output logic [23:0]  eg3_page,
  output logic [1:0]   eg3_kind,

  // completions
  input  logic         cp0_valid,
  output logic         cp0_ready,
  input  logic [3:0]   cp0_die,
  input  logic [1:0]   cp0_status,
  input  logic         cp1_valid,
  output logic         cp1_ready,
  input  logic [3:0]   cp1_die,
  input  logic [1:0]   cp1_status,
  input  logic         cp2_valid,
  output logic         cp2_ready,
  input  logic [3:0]   cp2_die,
  input  logic [1:0]   cp2_status,
  input  logic         cp3_valid,
  output logic         cp3_ready,
  input  logic [3:0]   cp3_die,
  input  logic [1:0]   cp3_status,

  // APB slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // The chains are stitched in layout
  logic [15:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Resets and power fail
  logic rst;
  logic prst;
  logic core_released;
  logic apb_released;
  logic power_fail_sync;

  plp_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .released  (core_released)
  );

  plp_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (prst),
    .released  (apb_released)
  );

  plp_sync u_power_fail_sync (
    .clk (clk),
    .d   (power_fail),
    .q   (power_fail_sync)
  );

  // Ingress
  logic         wb_tready_core;
  logic         stream_enable;
  logic         tag_valid;
  logic [5:0]   tag_die;
  logic [23:0]  tag_page;
  logic         tag_acc;
  logic         tag_stripe_first;
  logic         tag_cancel;
  logic         page_start;
  logic         page_end;
  logic [31:0]  page_lpn;
  logic         stream_end;
  logic         stream_final;
  logic         tlast_error;
  logic         tag_cancel_ok;
  logic         credit_return;
  logic         rd_valid;
  logic [9:0]   rd_beat;
  logic         rd_acc;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [9:0]   beat_index;
  logic [5:0]   beat_die;
  logic [23:0]  beat_page;
  logic         beat_stripe_first;

  plp_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .test_en           (scan_en),
    .wb_tdata          (wb_tdata),
    .wb_tvalid         (wb_tvalid),
    .wb_tready         (wb_tready_core),
    .wb_tlast          (wb_tlast),
    .wb_tuser          (wb_tuser),
    .wb_end            (wb_end),
    .stream_enable     (stream_enable),
    .tag_valid         (tag_valid),
    .tag_die           (tag_die),
    .tag_page          (tag_page),
    .tag_acc           (tag_acc),
    .tag_stripe_first  (tag_stripe_first),
    .tag_cancel        (tag_cancel),
    .page_start        (page_start),
    .page_end          (page_end),
    .page_lpn          (page_lpn),
    .stream_end        (stream_end),
    .stream_final      (stream_final),
    .tlast_error       (tlast_error),
    .tag_cancel_ok     (tag_cancel_ok),
    .credit_return     (credit_return),
    .rd_valid          (rd_valid),
    .rd_beat           (rd_beat),
    .rd_acc            (rd_acc),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_die          (beat_die),
    .beat_page         (beat_page),
    .beat_stripe_first (beat_stripe_first)
  );

  // Stream stages
  logic         fold_valid;
  logic [127:0] fold_data;
  logic         fold_first;
  logic         stream_valid;
  logic [127:0] stream_data;
  logic [9:0]   stream_beat;
  logic [5:0]   stream_die;
  logic [23:0]  stream_page;

  plp_stream u_stream (
    .clk             (clk),
    .rst             (rst),
    .test_en         (scan_en),
    .in_valid        (beat_valid),
    .in_data         (beat_data),
    .in_beat         (beat_index),
    .in_die          (beat_die),
    .in_page         (beat_page),
    .in_stripe_first (beat_stripe_first),
    .fold_valid      (fold_valid),
    .fold_data       (fold_data),
    .fold_first      (fold_first),
    .out_valid       (stream_valid),
    .out_data        (stream_data),
    .out_beat        (stream_beat),
    .out_die         (stream_die),
    .out_page        (stream_page)
  );

  // Parity accumulators
  logic         fold_busy;
  logic         drain_start;
  logic         drain_acc;
  logic         drain_busy;
  logic         par_valid;
  logic [127:0] par_data;
  logic         par_last;
  logic         par_ready;

  plp_parity u_parity (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .rd_valid    (rd_valid),
    .rd_beat     (rd_beat),
    .rd_acc      (rd_acc),
    .fold_valid  (fold_valid),
    .fold_data   (fold_data),
    .fold_first  (fold_first),
    .fold_busy   (fold_busy),
    .drain_start (drain_start),
    .drain_acc   (drain_acc),
    .par_valid   (par_valid),
    .par_data    (par_data),
    .par_last    (par_last),
    .par_ready   (par_ready),
    .drain_busy  (drain_busy)
  );

  // Map-delta log
  logic         delta_ready_core;
  logic         ftl_enable;
  logic [10:0]  reserved;
  logic         app_valid;
  logic [63:0]  app_data;
  logic         app_ready;
  logic         record_busy;
  logic         record_due;
  logic         retire_valid;
  logic [10:0]  retire_count;
  logic         map_start;
  logic [15:0]  map_seq;
  logic [15:0]  map_stripes;
  logic         map_restart;
  logic         map_free;
  logic         map_valid;
  logic [127:0] map_data;
  logic         map_last;
  logic         map_ready;
  logic         map_busy;
  logic [10:0]  log_live;
  logic [9:0]   log_head_unused;

  plp_delta_log u_delta_log (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .ftl_enable   (ftl_enable),
    .reserved     (reserved),
    .delta_data   (delta_data),
    .delta_valid  (delta_valid),
    .delta_ready  (delta_ready_core),
    .app_valid    (app_valid),
    .app_data     (app_data),
    .app_ready    (app_ready),
    .record_due   (record_due),
    .retire_valid (retire_valid),
    .retire_count (retire_count),
    .map_start    (map_start),
    .map_seq      (map_seq),
    .map_stripes  (map_stripes),
    .map_restart  (map_restart),
    .map_free     (map_free),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .map_last     (map_last),
    .map_ready    (map_ready),
    .map_busy     (map_busy),
    .live         (log_live),
    .head         (log_head_unused)
  );

  // Egress
  logic [3:0]          eg_valid;
  logic [3:0]          eg_ready;
  logic [3:0][127:0]   eg_data;
  logic [3:0]          eg_last;
  logic [3:0][3:0]     eg_die;
  logic [3:0][23:0]    eg_page;
  logic [3:0][1:0]     eg_kind;
  logic [3:0]          cp_valid;
  logic [3:0]          cp_ready;
  logic [3:0][3:0]     cp_die;
  logic [3:0][1:0]     cp_status;
  logic [3:0]          done_valid;
  logic [3:0][3:0]     done_die;
  logic [3:0]          done_fail;
  logic [5:0]          par_die;
  logic [23:0]         par_page;
  logic                map_tag_valid;
  logic [5:0]          map_die;
  logic [23:0]         map_page;

  assign eg_ready = {eg3_ready, eg2_ready, eg1_ready, eg0_ready};
  assign cp_valid = {cp3_valid, cp2_valid, cp1_valid, cp0_valid};
  assign cp_die = {cp3_die, cp2_die, cp1_die, cp0_die};
  assign cp_status = {cp3_status, cp2_status, cp1_status, cp0_status};

  // Deltas wait from the cycle of a completion until its records are in the log
  assign record_due = (|cp_valid) | record_busy;

  plp_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .data_valid    (stream_valid),
    .data_data     (stream_data),
    .data_beat     (stream_beat),
    .data_die      (stream_die),
    .data_page     (stream_page),
    .credit_return (credit_return),
    .par_valid     (par_valid),
    .par_data      (par_data),
    .par_last      (par_last),
    .par_ready     (par_ready),
    .par_die       (par_die),
    .par_page      (par_page),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .map_last      (map_last),
    .map_ready     (map_ready),
    .map_tag_valid (map_tag_valid),
    .map_die       (map_die),
    .map_page      (map_page),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_last       (eg_last),
    .eg_die        (eg_die),
    .eg_page       (eg_page),
    .eg_kind       (eg_kind),
    .cp_valid      (cp_valid),
    .cp_ready      (cp_ready),
    .cp_die        (cp_die),
    .cp_status     (cp_status),
    .done_valid    (done_valid),
    .done_die      (done_die),
    .done_fail     (done_fail)
  );

  // Scheduler
  logic         cfg_valid;
  logic         cfg_first;
  logic [3:0]   cfg_fields;
  logic [15:0]  cfg_budget;
  logic [23:0]  cfg_start_page;
  logic [47:0]  cfg_die_mask;
  logic         cfg_arm;
  logic [10:0]  cfg_retire;
  logic [255:0] status_words;

  plp_scheduler #(
    .NUM_DIES (NUM_DIES)
  ) u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .power_fail       (power_fail_sync),
    .flush_done       (flush_done),
    .stream_enable    (stream_enable),
    .tag_valid        (tag_valid),
    .tag_die          (tag_die),
    .tag_page         (tag_page),
    .tag_acc          (tag_acc),
    .tag_stripe_first (tag_stripe_first),
    .page_start       (page_start),
    .page_end         (page_end),
    .page_lpn         (page_lpn),
    .stream_end       (stream_end),
    .stream_final     (stream_final),
    .tlast_error      (tlast_error),
    .tag_cancel_ok    (tag_cancel_ok),
    .tag_cancel       (tag_cancel),
    .fold_busy        (fold_busy),
    .drain_start      (drain_start),
    .drain_acc        (drain_acc),
    .drain_busy       (drain_busy),
    .par_die          (par_die),
    .par_page         (par_page),
    .done_valid       (done_valid),
    .done_die         (done_die),
    .done_fail        (done_fail),
    .ftl_enable       (ftl_enable),
    .reserved         (reserved),
    .app_valid        (app_valid),
    .app_data         (app_data),
    .app_ready        (app_ready),
    .record_busy      (record_busy),
    .retire_valid     (retire_valid),
    .retire_count     (retire_count),
    .map_start        (map_start),
    .map_seq          (map_seq),
    .map_stripes      (map_stripes),
    .map_restart      (map_restart),
    .map_free         (map_free),
    .map_busy         (map_busy),
    .map_tag_valid    (map_tag_valid),
    .map_die          (map_die),
    .map_page         (map_page),
    .log_live         (log_live),
    .cfg_valid        (cfg_valid),
    .cfg_first        (cfg_first),
    .cfg_fields       (cfg_fields),
    .cfg_budget       (cfg_budget),
    .cfg_start_page   (cfg_start_page),
    .cfg_die_mask     (cfg_die_mask),
    .cfg_arm          (cfg_arm),
    .cfg_retire       (cfg_retire),
    .status_words     (status_words)
  );

  // Configuration and status crossings
  logic [15:0]  pcfg_budget;
  logic [23:0]  pcfg_start_page;
  logic [47:0]  pcfg_die_mask;
  logic [3:0]   pcfg_fields;
  logic         pcfg_arm;
  logic [10:0]  pcfg_retire;
  logic         pcfg_dirty;
  logic         pcfg_take;
  logic         pcfg_busy;
  logic         pcore_down;
  logic         pcore_reset;
  logic [255:0] pstatus_words;

  plp_cdc u_cdc (
    .clk             (clk),
    .rst             (rst),
    .pclk            (pclk),
    .prst            (prst),
    .test_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_first       (cfg_first),
    .cfg_fields      (cfg_fields),
    .cfg_budget      (cfg_budget),
    .cfg_start_page  (cfg_start_page),
    .cfg_die_mask    (cfg_die_mask),
    .cfg_arm         (cfg_arm),
    .cfg_retire      (cfg_retire),
    .status_words    (status_words),
    .pcfg_budget     (pcfg_budget),
    .pcfg_start_page (pcfg_start_page),
    .pcfg_die_mask   (pcfg_die_mask),
    .pcfg_fields     (pcfg_fields),
    .pcfg_arm        (pcfg_arm),
    .pcfg_retire     (pcfg_retire),
    .pcfg_dirty      (pcfg_dirty),
    .pcfg_take       (pcfg_take),
    .pcfg_busy       (pcfg_busy),
    .pcore_down      (pcore_down),
    .pcore_reset     (pcore_reset),
    .pstatus_words   (pstatus_words)
  );

  // APB registers
  logic apb_pready_regs;

  plp_apb_regs u_apb_regs (
    .pclk            (pclk),
    .prst            (prst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready_regs),
    .apb_pslverr     (apb_pslverr),
    .pcfg_budget     (pcfg_budget),
    .pcfg_start_page (pcfg_start_page),
    .pcfg_die_mask   (pcfg_die_mask),
    .pcfg_fields     (pcfg_fields),
    .pcfg_arm        (pcfg_arm),
    .pcfg_retire     (pcfg_retire),
    .pcfg_dirty      (pcfg_dirty),
    .pcfg_take       (pcfg_take),
    .pcfg_busy       (pcfg_busy),
    .pcore_down      (pcore_down),
    .pcore_reset     (pcore_reset),
    .pstatus_words   (pstatus_words)
  );

  // Ready and valid outputs fall with the reset pin itself, not at the next
  // edge, and stay low until the synchronised reset has released the logic
  // behind them. A pulse shorter than a clock period leaves the registers at
  // their old values until the next edge, so the pin alone is not enough.
  logic core_up;
  logic apb_up;

  assign core_up = rst_n & core_released;
  assign apb_up = presetn & apb_released;

  assign wb_tready = wb_tready_core & core_up;
  assign delta_ready = delta_ready_core & core_up;
  assign cp0_ready = cp_ready[0] & core_up;
  assign cp1_ready = cp_ready[1] & core_up;
  assign cp2_ready = cp_ready[2] & core_up;
  assign cp3_ready = cp_ready[3] & core_up;
  assign eg0_valid = eg_valid[0] & core_up;
  assign eg1_valid = eg_valid[1] & core_up;
  assign eg2_valid = eg_valid[2] & core_up;
  assign eg3_valid = eg_valid[3] & core_up;
  assign apb_pready = apb_pready_regs & apb_up;

  // East ports
  assign eg0_data = eg_data[0];
  assign eg0_last = eg_last[0];
  assign eg0_die = eg_die[0];
  assign eg0_page = eg_page[0];
  assign eg0_kind = eg_kind[0];
  assign eg1_data = eg_data[1];
  assign eg1_last = eg_last[1];
  assign eg1_die = eg_die[1];
  assign eg1_page = eg_page[1];
  assign eg1_kind = eg_kind[1];
  assign eg2_data = eg_data[2];
  assign eg2_last = eg_last[2];
  assign eg2_die = eg_die[2];
  assign eg2_page = eg_page[2];
  assign eg2_kind = eg_kind[2];
  assign eg3_data = eg_data[3];
  assign eg3_last = eg_last[3];
  assign eg3_die = eg_die[3];
  assign eg3_page = eg_page[3];
  assign eg3_kind = eg_kind[3];

endmodule
