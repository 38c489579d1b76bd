// Hoist-SYNC top level

module hoist_sync #(
  parameter int LAGS = 8,
  parameter bit REPEAT_BROADCAST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_valid,
  input  logic        period_strobe,
  output logic        prof_valid,
  input  logic        prof_ready,
  output logic [7:0]  prof_bin,
  output logic [47:0] prof_data,
  output logic        sync_valid,
  output logic [63:0] sync_word,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int GROUPS = (256 + LAGS - 1) / LAGS;
  localparam int WINDOW = 16 + LAGS - 1;

  if ((LAGS < 8) || (LAGS > 12)) begin : g_lags_check
    $error("LAGS must lie between 8 and 12");
  end

  // Scan chains are stitched in the layout
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = 9'd0;

  // Resets
  logic core_rst_n;
  logic core_xing_rst_n;
  logic ring_rst_sync_n;
  logic ring_xing_rst_n;
  logic both_rst_n;

  assign both_rst_n = rst_n && ring_rst_n;

  hs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  hs_reset_sync u_core_xing_reset (
    .clk       (clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_xing_rst_n)
  );

  hs_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  hs_reset_sync u_ring_xing_reset (
    .clk       (ring_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_xing_rst_n)
  );

  // Register ring and register file
  logic        cmd_valid;
  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_refused;

  logic        cfg_capture_enable;
  logic        cfg_est_enable;
  logic [1:0]  cfg_code;
  logic        cfg_page;
  logic [5:0]  cfg_int_len;
  logic [17:0] cfg_threshold;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [4:0]  cfg_miss_limit;
  logic [31:0] cfg_q0;
  logic [31:0] cfg_q1;
  logic [31:0] cfg_r;
  logic [31:0] cfg_p0;
  logic [31:0] cfg_p1;
  logic        ring_freq_we;
  logic        ring_delay_we;
  logic [31:0] ring_wdata;

  logic [23:0] shadow_freq;
  logic [24:0] shadow_delay;
  logic        est_load;
  logic [23:0] est_freq;
  logic [24:0] est_delay;

  logic        code_req;
  logic        code_we;
  logic [7:0]  code_addr;
  logic [15:0] code_wdata;
  logic        code_ack;
  logic [15:0] code_rdata;
  logic        code_refused;

  logic [1:0]  page_idle;
  logic        stat_tracking;
  logic        stat_lock;
  logic [4:0]  stat_misses;
  logic [7:0]  stat_bin;
  logic        stat_overrun;
  logic        stat_short;
  logic        stat_long;
  logic        stat_swept;
  logic [15:0] sweep_cycles_last;
  logic [15:0] sweep_cycles_max;
  logic [15:0] update_cycles_last;
  logic [15:0] update_cycles_max;

  hs_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_xing_rst_n (ring_xing_rst_n),
    .clk             (clk),
    .core_xing_rst_n (core_xing_rst_n),
    .ring_si         (ring_si),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_so         (ring_so),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .cmd_refused     (cmd_refused)
  );

  hs_regs #(
    .LAGS (LAGS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata),
    .cmd_refused        (cmd_refused),
    .cfg_capture_enable (cfg_capture_enable),
    .cfg_est_enable     (cfg_est_enable),
    .cfg_code           (cfg_code),
    .cfg_page           (cfg_page),
    .cfg_int_len        (cfg_int_len),
    .cfg_threshold      (cfg_threshold),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_miss_limit     (cfg_miss_limit),
    .cfg_q0             (cfg_q0),
    .cfg_q1             (cfg_q1),
    .cfg_r              (cfg_r),
    .cfg_p0             (cfg_p0),
    .cfg_p1             (cfg_p1),
    .ring_freq_we       (ring_freq_we),
    .ring_delay_we      (ring_delay_we),
    .ring_wdata         (ring_wdata),
    .shadow_freq        (shadow_freq),
    .shadow_delay       (shadow_delay),
    .page_idle          (page_idle),
    .stat_tracking      (stat_tracking),
    .stat_lock          (stat_lock),
    .stat_misses        (stat_misses),
    .stat_bin           (stat_bin),
    .stat_overrun       (stat_overrun),
    .stat_short         (stat_short),
    .stat_long          (stat_long),
    .stat_swept         (stat_swept),
    .sweep_cycles_last  (sweep_cycles_last),
    .sweep_cycles_max   (sweep_cycles_max),
    .update_cycles_last (update_cycles_last),
    .update_cycles_max  (update_cycles_max),
    .code_req           (code_req),
    .code_we            (code_we),
    .code_addr          (code_addr),
    .code_wdata         (code_wdata),
    .code_ack           (code_ack),
    .code_rdata         (code_rdata),
    .code_refused       (code_refused)
  );

  // Front end
  logic        fe_valid;
  logic [15:0] fe_sample;
  logic        fe_first;
  logic        fe_strobe;
  logic        fe_strobe_en;
  logic [1:0]  fe_code;
  logic        fe_page;
  logic [24:0] fe_tau;

  hs_front_end u_front_end (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_valid          (smp_valid),
    .period_strobe      (period_strobe),
    .cfg_capture_enable (cfg_capture_enable),
    .cfg_code           (cfg_code),
    .cfg_page           (cfg_page),
    .ring_freq_we       (ring_freq_we),
    .ring_delay_we      (ring_delay_we),
    .ring_wdata         (ring_wdata),
    .est_load           (est_load),
    .est_freq           (est_freq),
    .est_delay          (est_delay),
    .shadow_freq        (shadow_freq),
    .shadow_delay       (shadow_delay),
    .fe_valid           (fe_valid),
    .fe_sample          (fe_sample),
    .fe_first           (fe_first),
    .fe_strobe          (fe_strobe),
    .fe_strobe_en       (fe_strobe_en),
    .fe_code            (fe_code),
    .fe_page            (fe_page),
    .fe_tau             (fe_tau)
  );

  // Sweep control
  logic              sample_we;
  logic [3:0]        sample_lane;
  logic              hold_load;
  logic              bank_men;
  logic              bank_wen;
  logic              bank_ren;
  logic [5:0]        bank_addr;
  logic              row_issue;
  logic              row_issue_last;
  logic              row_issue_final;
  logic              sweep_issuing;
  logic              prime_req;
  logic              prime_page;
  logic [1:0]        prime_code;
  logic [8:0]        prime_shift;
  logic              primed;
  logic [1:0]        page_busy;
  logic              row_valid;
  logic              row_first;
  logic              row_last;
  logic              row_final;
  logic [24:0]       swept_tau;
  logic              acc_done;

  hs_sweep_ctrl #(
    .LAGS   (LAGS),
    .GROUPS (GROUPS)
  ) u_sweep_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fe_valid           (fe_valid),
    .fe_first           (fe_first),
    .fe_strobe          (fe_strobe),
    .fe_strobe_en       (fe_strobe_en),
    .fe_code            (fe_code),
    .fe_page            (fe_page),
    .fe_tau             (fe_tau),
    .sample_we          (sample_we),
    .sample_lane        (sample_lane),
    .hold_load          (hold_load),
    .bank_men           (bank_men),
    .bank_wen           (bank_wen),
    .bank_ren           (bank_ren),
    .bank_addr          (bank_addr),
    .row_issue          (row_issue),
    .row_issue_last     (row_issue_last),
    .row_issue_final    (row_issue_final),
    .sweep_issuing      (sweep_issuing),
    .prime_req          (prime_req),
    .prime_page         (prime_page),
    .prime_code         (prime_code),
    .prime_shift        (prime_shift),
    .primed             (primed),
    .page_busy          (page_busy),
    .row_valid          (row_valid),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_final          (row_final),
    .swept_tau          (swept_tau),
    .acc_done           (acc_done),
    .sync_valid         (sync_valid),
    .page_idle          (page_idle),
    .stat_short         (stat_short),
    .stat_long          (stat_long),
    .stat_swept         (stat_swept),
    .sweep_cycles_last  (sweep_cycles_last),
    .sweep_cycles_max   (sweep_cycles_max),
    .update_cycles_last (update_cycles_last),
    .update_cycles_max  (update_cycles_max)
  );

  // Sample buffer
  logic [255:0] row_data;

  hs_sample_buffer u_sample_buffer (
    .clk         (clk),
    .sample_we   (sample_we),
    .sample_lane (sample_lane),
    .sample      (fe_sample),
    .hold_load   (hold_load),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_ren    (bank_ren),
    .bank_addr   (bank_addr),
    .row_data    (row_data)
  );

  // Code store
  logic [WINDOW-1:0] window;

  hs_code_store #(
    .LAGS (LAGS)
  ) u_code_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .row_issue       (row_issue),
    .row_issue_last  (row_issue_last),
    .row_issue_final (row_issue_final),
    .sweep_issuing   (sweep_issuing),
    .prime_req       (prime_req),
    .prime_page      (prime_page),
    .prime_code      (prime_code),
    .prime_shift     (prime_shift),
    .primed          (primed),
    .page_busy       (page_busy),
    .window          (window),
    .code_req        (code_req),
    .code_we         (code_we),
    .code_addr       (code_addr),
    .code_wdata      (code_wdata),
    .code_ack        (code_ack),
    .code_rdata      (code_rdata),
    .code_refused    (code_refused)
  );

  // Correlator
  logic        res_valid;
  logic [7:0]  res_bin;
  logic [17:0] res_i;
  logic [17:0] res_q;
  logic        res_last;
  logic [24:0] sweep_tau;

  hs_correlator #(
    .LAGS             (LAGS),
    .REPEAT_BROADCAST (REPEAT_BROADCAST)
  ) u_correlator (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .row_data   (row_data),
    .window     (window),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_final  (row_final),
    .swept_tau  (swept_tau),
    .acc_done   (acc_done),
    .res_valid  (res_valid),
    .res_bin    (res_bin),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_last   (res_last),
    .sweep_tau  (sweep_tau)
  );

  // Profile accumulator
  hs_profile_acc u_profile_acc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_bin      (res_bin),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_last     (res_last),
    .cfg_int_len  (cfg_int_len),
    .prof_valid   (prof_valid),
    .prof_bin     (prof_bin),
    .prof_data    (prof_data),
    .prof_ready   (prof_ready),
    .stat_overrun (stat_overrun)
  );

  // Drift estimator
  hs_estimator u_estimator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_bin        (res_bin),
    .res_i          (res_i),
    .res_q          (res_q),
    .res_last       (res_last),
    .sweep_tau      (sweep_tau),
    .cfg_est_enable (cfg_est_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_miss_limit (cfg_miss_limit),
    .cfg_q0         (cfg_q0),
    .cfg_q1         (cfg_q1),
    .cfg_r          (cfg_r),
    .cfg_p0         (cfg_p0),
    .cfg_p1         (cfg_p1),
    .shadow_freq    (shadow_freq),
    .shadow_delay   (shadow_delay),
    .est_load       (est_load),
    .est_freq       (est_freq),
    .est_delay      (est_delay),
    .sync_valid     (sync_valid),
    .sync_word      (sync_word),
    .stat_tracking  (stat_tracking),
    .stat_lock      (stat_lock),
    .stat_misses    (stat_misses),
    .stat_bin       (stat_bin)
  );

endmodule
