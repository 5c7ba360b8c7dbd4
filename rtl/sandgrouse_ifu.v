// Sandgrouse-IFU top: units, reset distribution and unit clock gates
module sandgrouse_ifu #(
  parameter DESC_ENTRIES = 20
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire         fab_in_valid,
  input  wire [31:0]  fab_in_data,
  output wire         fab_in_credit,
  output wire         fab_out_valid,
  output wire [31:0]  fab_out_data,
  input  wire         fab_out_credit,
  input  wire [31:0]  fab_chan_ready,
  output wire         fab_link_rst_n,

  output wire         dec_valid,
  input  wire         dec_ready,
  output wire [63:0]  dec_bundle,
  output wire [14:0]  dec_pc,
  output wire [2:0]   dec_thread,
  input  wire         dec_redirect_valid,
  input  wire [2:0]   dec_redirect_thread,
  input  wire [31:0]  dec_redirect_pc,
  input  wire [1:0]   dec_redirect_op,
  input  wire [4:0]   dec_redirect_channel,

  input  wire         dp_ld0_valid,
  output wire         dp_ld0_ready,
  input  wire [11:0]  dp_ld0_addr,
  output wire         dp_ld0_rvalid,
  output wire [63:0]  dp_ld0_rdata,
  input  wire         dp_ld1_valid,
  output wire         dp_ld1_ready,
  input  wire [11:0]  dp_ld1_addr,
  output wire         dp_ld1_rvalid,
  output wire [63:0]  dp_ld1_rdata,
  input  wire         dp_st_valid,
  output wire         dp_st_ready,
  input  wire [11:0]  dp_st_addr,
  input  wire [63:0]  dp_st_data,

  output wire         dp_issue_valid,
  input  wire         dp_issue_ready,
  output wire [4:0]   dp_issue_index,
  output wire [2:0]   dp_issue_thread,
  input  wire         dp_retire_valid,
  input  wire [4:0]   dp_retire_index,
  input  wire [4:0]   dp_desc0_index,
  output wire [127:0] dp_desc0_data,
  input  wire [4:0]   dp_desc1_index,
  output wire [127:0] dp_desc1_data
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  wire          rst_entry_n;
  wire          rst_lm_n;
  wire          rst_ic_n;
  wire          rst_dpf_n;
  wire          rst_drf_n;
  wire          rst_thr_n;
  wire          rst_cfg_n;

  wire          ic_gclk;
  wire          dpf_gclk;
  wire          cfg_gclk;
  wire          cfg_clock_on;

  wire          cfg_wr_valid;
  wire          cfg_wr_valid_next;
  wire [11:0]   cfg_wr_addr;
  wire [31:0]   cfg_wr_data;
  wire [11:0]   cfg_rd_addr;
  wire          cfg_link_busy;
  wire          ic_invalidate;
  wire [103:0]  thread_start_pc;

  wire [7:0]    thr_run;
  wire [7:0]    thr_fault;
  wire          thr_start_valid;
  wire [2:0]    thr_start_thread;
  wire          thr_redir_valid;
  wire [2:0]    thr_redir_thread;
  wire [14:2]   thr_redir_pc;
  wire          thr_any_run_next;
  wire [31:0]   thr_rd_data;

  wire          ic_busy;
  wire          fill_req_valid;
  wire [14:4]   fill_req_addr;
  wire [2:0]    fill_req_tag;
  wire          fill_req_ready;

  wire          dpf_busy;
  wire [31:0]   dpf_rd_data;
  wire          dpf_fault_valid;
  wire [2:0]    dpf_fault_thread;
  wire [1:0]    dpf_fault_code;
  wire          pf_req_valid;
  wire [14:4]   pf_req_addr;
  wire [3:0]    pf_req_tag;
  wire          pf_req_ready;

  wire          int_rvalid;
  wire          int_rsource;
  wire [3:0]    int_rtag;
  wire [127:0]  int_rdata;

  wire [7:0]    dpf_slot_valid;
  wire [1023:0] dpf_slot_data;
  wire [143:0]  dpf_slot_first;
  wire [143:0]  dpf_slot_last;
  wire [11:0]   dpf_slot_write;
  wire [11:0]   dpf_slot_fill;
  wire [7:0]    dpf_slot_refill;
  wire [7:0]    dpf_move_thread;
  wire [3:0]    dpf_move_source;
  wire          dpf_move_now;
  wire [11:0]   dpf_fill_last;
  wire [7:0]    drf_slot_take;
  wire [7:0]    drf_slot_blocked;
  wire [7:0]    drf_candidate;
  wire          drf_pick;
  wire [4:0]    drf_valid_count;

  // reset distribution
  ifu_reset_sync u_rst (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_entry_n    (rst_entry_n),
    .rst_lm_n       (rst_lm_n),
    .rst_ic_n       (rst_ic_n),
    .rst_dpf_n      (rst_dpf_n),
    .rst_drf_n      (rst_drf_n),
    .rst_thr_n      (rst_thr_n),
    .rst_cfg_n      (rst_cfg_n),
    .fab_link_rst_n (fab_link_rst_n)
  );

  // unit clock gates
  ifu_unit_gate u_gate_ic (
    .clk         (clk),
    .rst_entry_n (rst_entry_n),
    .enable_next (thr_any_run_next | ic_busy | cfg_wr_valid_next),
    .test_enable (scan_en),
    .clock_on    (),
    .gated_clk   (ic_gclk)
  );

  ifu_unit_gate u_gate_dpf (
    .clk         (clk),
    .rst_entry_n (rst_entry_n),
    .enable_next (dpf_busy | cfg_wr_valid_next | drf_pick),
    .test_enable (scan_en),
    .clock_on    (),
    .gated_clk   (dpf_gclk)
  );

  ifu_unit_gate u_gate_cfg (
    .clk         (clk),
    .rst_entry_n (rst_entry_n),
    .enable_next (cfg_link_busy),
    .test_enable (scan_en),
    .clock_on    (cfg_clock_on),
    .gated_clk   (cfg_gclk)
  );

  // local memory
  lm_top u_lm (
    .clk            (clk),
    .rst_n          (rst_lm_n),
    .rst_entry_n    (rst_entry_n),
    .scan_en        (scan_en),
    .dp_ld0_valid   (dp_ld0_valid),
    .dp_ld0_ready   (dp_ld0_ready),
    .dp_ld0_addr    (dp_ld0_addr),
    .dp_ld0_rvalid  (dp_ld0_rvalid),
    .dp_ld0_rdata   (dp_ld0_rdata),
    .dp_ld1_valid   (dp_ld1_valid),
    .dp_ld1_ready   (dp_ld1_ready),
    .dp_ld1_addr    (dp_ld1_addr),
    .dp_ld1_rvalid  (dp_ld1_rvalid),
    .dp_ld1_rdata   (dp_ld1_rdata),
    .dp_st_valid    (dp_st_valid),
    .dp_st_ready    (dp_st_ready),
    .dp_st_addr     (dp_st_addr),
    .dp_st_data     (dp_st_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   ({1'b0, fill_req_tag}),
    .fill_req_ready (fill_req_ready),
    .pf_req_valid   (pf_req_valid),
    .pf_req_addr    (pf_req_addr),
    .pf_req_tag     (pf_req_tag),
    .pf_req_ready   (pf_req_ready),
    .int_rvalid     (int_rvalid),
    .int_rsource    (int_rsource),
    .int_rtag       (int_rtag),
    .int_rdata      (int_rdata)
  );

  // fetch and instruction cache
  ic_top u_ic (
    .clk                 (ic_gclk),
    .rst_n               (rst_ic_n),
    .scan_en             (scan_en),
    .dec_valid           (dec_valid),
    .dec_bundle          (dec_bundle),
    .dec_pc              (dec_pc),
    .dec_thread          (dec_thread),
    .dec_ready           (dec_ready),
    .dec_redirect_valid  (dec_redirect_valid),
    .dec_redirect_thread (dec_redirect_thread),
    .thr_run             (thr_run),
    .thr_start_valid     (thr_start_valid),
    .thr_start_thread    (thr_start_thread),
    .thread_start_pc     (thread_start_pc),
    .thr_redir_valid     (thr_redir_valid),
    .thr_redir_thread    (thr_redir_thread),
    .thr_redir_pc        (thr_redir_pc),
    .ic_invalidate       (ic_invalidate),
    .fill_req_valid      (fill_req_valid),
    .fill_req_addr       (fill_req_addr),
    .fill_req_tag        (fill_req_tag),
    .fill_req_ready      (fill_req_ready),
    .int_rvalid          (int_rvalid),
    .int_rsource         (int_rsource),
    .int_rtag            (int_rtag[2:0]),
    .int_rdata           (int_rdata),
    .ic_busy             (ic_busy)
  );

  // descriptor prefetch and pre-decode
  dpf_top u_dpf (
    .clk              (dpf_gclk),
    .rst_n            (rst_dpf_n),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_rd_addr      (cfg_rd_addr),
    .dpf_rd_data      (dpf_rd_data),
    .thr_fault        (thr_fault),
    .dpf_fault_valid  (dpf_fault_valid),
    .dpf_fault_thread (dpf_fault_thread),
    .dpf_fault_code   (dpf_fault_code),
    .pf_req_valid     (pf_req_valid),
    .pf_req_addr      (pf_req_addr),
    .pf_req_tag       (pf_req_tag),
    .pf_req_ready     (pf_req_ready),
    .int_rvalid       (int_rvalid),
    .int_rsource      (int_rsource),
    .int_rtag         (int_rtag),
    .int_rdata        (int_rdata),
    .dpf_slot_valid   (dpf_slot_valid),
    .dpf_slot_data    (dpf_slot_data),
    .dpf_slot_first   (dpf_slot_first),
    .dpf_slot_last    (dpf_slot_last),
    .dpf_slot_write   (dpf_slot_write),
    .dpf_slot_fill    (dpf_slot_fill),
    .dpf_fill_last    (dpf_fill_last),
    .dpf_slot_refill  (dpf_slot_refill),
    .dpf_move_thread  (dpf_move_thread),
    .dpf_move_source  (dpf_move_source),
    .dpf_move_now     (dpf_move_now),
    .drf_slot_take    (drf_slot_take),
    .drf_slot_blocked (drf_slot_blocked),
    .drf_candidate    (drf_candidate),
    .dpf_busy         (dpf_busy)
  );

  // descriptor register file and issue
  drf_top #(
    .DESC_ENTRIES (DESC_ENTRIES)
  ) u_drf (
    .clk              (clk),
    .rst_n            (rst_drf_n),
    .scan_en          (scan_en),
    .thr_fault        (thr_fault),
    .dpf_slot_valid   (dpf_slot_valid),
    .dpf_slot_data    (dpf_slot_data),
    .dpf_slot_first   (dpf_slot_first),
    .dpf_slot_last    (dpf_slot_last),
    .dpf_slot_write   (dpf_slot_write),
    .dpf_slot_fill    (dpf_slot_fill),
    .dpf_fill_last    (dpf_fill_last),
    .dpf_slot_refill  (dpf_slot_refill),
    .dpf_move_thread  (dpf_move_thread),
    .dpf_move_source  (dpf_move_source),
    .dpf_move_now     (dpf_move_now),
    .drf_slot_take    (drf_slot_take),
    .drf_slot_blocked (drf_slot_blocked),
    .drf_candidate    (drf_candidate),
    .drf_pick         (drf_pick),
    .dp_issue_valid   (dp_issue_valid),
    .dp_issue_ready   (dp_issue_ready),
    .dp_issue_index   (dp_issue_index),
    .dp_issue_thread  (dp_issue_thread),
    .dp_retire_valid  (dp_retire_valid),
    .dp_retire_index  (dp_retire_index),
    .dp_desc0_index   (dp_desc0_index),
    .dp_desc0_data    (dp_desc0_data),
    .dp_desc1_index   (dp_desc1_index),
    .dp_desc1_data    (dp_desc1_data),
    .drf_valid_count  (drf_valid_count)
  );

  // thread table
  thr_top u_thr (
    .clk                  (clk),
    .rst_n                (rst_thr_n),
    .scan_en              (scan_en),
    .dec_redirect_valid   (dec_redirect_valid),
    .dec_redirect_thread  (dec_redirect_thread),
    .dec_redirect_pc      (dec_redirect_pc[14:2]),
    .dec_redirect_op      (dec_redirect_op),
    .dec_redirect_channel (dec_redirect_channel),
    .fab_chan_ready       (fab_chan_ready),
    .cfg_wr_valid         (cfg_wr_valid),
    .cfg_wr_addr          (cfg_wr_addr),
    .cfg_wr_data          (cfg_wr_data[1:0]),
    .cfg_rd_addr          (cfg_rd_addr),
    .thr_rd_data          (thr_rd_data),
    .dpf_fault_valid      (dpf_fault_valid),
    .dpf_fault_thread     (dpf_fault_thread),
    .dpf_fault_code       (dpf_fault_code),
    .thr_run              (thr_run),
    .thr_fault            (thr_fault),
    .thr_start_valid      (thr_start_valid),
    .thr_start_thread     (thr_start_thread),
    .thr_redir_valid      (thr_redir_valid),
    .thr_redir_thread     (thr_redir_thread),
    .thr_redir_pc         (thr_redir_pc),
    .thr_any_run_next     (thr_any_run_next)
  );

  // configuration
  cfg_top #(
    .DESC_ENTRIES (DESC_ENTRIES)
  ) u_cfg (
    .clk               (clk),
    .cfg_gclk          (cfg_gclk),
    .cfg_clock_on      (cfg_clock_on),
    .rst_n             (rst_cfg_n),
    .scan_en           (scan_en),
    .fab_in_valid      (fab_in_valid),
    .fab_in_data       (fab_in_data),
    .fab_in_credit     (fab_in_credit),
    .fab_out_valid     (fab_out_valid),
    .fab_out_data      (fab_out_data),
    .fab_out_credit    (fab_out_credit),
    .cfg_link_busy     (cfg_link_busy),
    .cfg_wr_valid      (cfg_wr_valid),
    .cfg_wr_valid_next (cfg_wr_valid_next),
    .cfg_wr_addr       (cfg_wr_addr),
    .cfg_wr_data       (cfg_wr_data),
    .cfg_rd_addr       (cfg_rd_addr),
    .thr_rd_data       (thr_rd_data),
    .dpf_rd_data       (dpf_rd_data),
    .drf_valid_count   (drf_valid_count),
    .ic_invalidate     (ic_invalidate),
    .thread_start_pc   (thread_start_pc)
  );

endmodule
