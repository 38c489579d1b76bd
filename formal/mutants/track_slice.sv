// Sweep control and correlator

module hs_track_front #(
  parameter int LAGS = 8,
  parameter int GROUPS = (256 + LAGS - 1) / LAGS,
  parameter int WINDOW = 16 + LAGS - 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fe_valid,
  input  logic              fe_first,
  input  logic              fe_strobe,
  input  logic              fe_strobe_en,
  input  logic [1:0]        fe_code,
  input  logic              fe_page,
  input  logic [24:0]       fe_tau,
  input  logic              primed,
  input  logic [255:0]      row_data,
  input  logic [WINDOW-1:0] window,
  input  logic              sync_valid,

  output logic              sample_we,
  output logic [3:0]        sample_lane,
  output logic              hold_load,
  output logic              bank_men,
  output logic              bank_wen,
  output logic              bank_ren,
  output logic [5:0]        bank_addr,
  output logic              row_issue,
  output logic              row_issue_last,
  output logic              row_issue_final,
  output logic              sweep_issuing,
  output logic              prime_req,
  output logic              prime_page,
  output logic [1:0]        prime_code,
  output logic [8:0]        prime_shift,
  output logic [1:0]        page_busy,
  output logic [1:0]        page_idle,
  output logic              stat_short,
  output logic              stat_long,
  output logic              stat_swept,
  output logic [15:0]       sweep_cycles_last,
  output logic [15:0]       sweep_cycles_max,
  output logic [15:0]       update_cycles_last,
  output logic [15:0]       update_cycles_max,
  output logic              res_valid,
  output logic [7:0]        res_bin,
  output logic [17:0]       res_i,
  output logic [17:0]       res_q,
  output logic              res_last,
  output logic [24:0]       sweep_tau
`ifdef CODE_CHANGE
  ,
  output logic              sweep_change
`endif
);

  // Wired as in the top level
  logic        row_valid;
  logic        row_first;
  logic        row_last;
  logic        row_final;
  logic [24:0] swept_tau;
  logic        acc_done;
`ifdef CODE_CHANGE
  logic        swept_change;
`endif

  hs_sweep_ctrl #(
    .LAGS   (LAGS),
    .GROUPS (GROUPS)
  ) u_sweep_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
`ifdef CLOCK_GATES
    // Hold scan_en low, because a scan shift reloads the swept delay during a sweep
    .scan_en            (1'b0),
`endif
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
`ifdef CODE_CHANGE
    .swept_change       (swept_change),
`endif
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

  hs_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .row_data  (row_data),
    .window    (window),
    .row_valid (row_valid),
    .row_first (row_first),
    .row_last  (row_last),
    .row_final (row_final),
    .swept_tau (swept_tau),
`ifdef CODE_CHANGE
    .swept_change (swept_change),
    .sweep_change (sweep_change),
`endif
    .acc_done  (acc_done),
    .res_valid (res_valid),
    .res_bin   (res_bin),
    .res_i     (res_i),
    .res_q     (res_q),
    .res_last  (res_last),
    .sweep_tau (sweep_tau)
  );

endmodule
