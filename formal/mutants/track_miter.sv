// Sweep, correlator and estimator miter

module track_miter #(
  parameter int LAGS = 8,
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
  input  logic              cfg_est_enable,
  input  logic [17:0]       cfg_threshold,
  input  logic [3:0]        cfg_kp,
  input  logic [3:0]        cfg_ki,
  input  logic [4:0]        cfg_miss_limit,
  input  logic [31:0]       cfg_q0,
  input  logic [31:0]       cfg_q1,
  input  logic [31:0]       cfg_r,
  input  logic [31:0]       cfg_p0,
  input  logic [31:0]       cfg_p1,
  input  logic [23:0]       shadow_freq,
  input  logic [24:0]       shadow_delay
);

  typedef struct packed {
    logic        sample_we;
    logic [3:0]  sample_lane;
    logic        hold_load;
    logic        bank_men;
    logic        bank_wen;
    logic        bank_ren;
    logic [5:0]  bank_addr;
    logic        row_issue;
    logic        row_issue_last;
    logic        row_issue_final;
    logic        sweep_issuing;
    logic        prime_req;
    logic        prime_page;
    logic [1:0]  prime_code;
    logic [8:0]  prime_shift;
    logic [1:0]  page_busy;
    logic [1:0]  page_idle;
    logic        stat_short;
    logic        stat_long;
    logic        stat_swept;
    logic [15:0] sweep_cycles_last;
    logic [15:0] sweep_cycles_max;
    logic [15:0] update_cycles_last;
    logic [15:0] update_cycles_max;
    logic        res_valid;
    logic [7:0]  res_bin;
    logic [17:0] res_i;
    logic [17:0] res_q;
    logic        res_last;
`ifdef CODE_CHANGE
    logic        sweep_change;
`endif
    logic        est_load;
    logic [23:0] est_freq;
    logic [24:0] est_delay;
    logic        sync_valid;
    logic [63:0] sync_word;
    logic        stat_tracking;
    logic        stat_lock;
    logic [4:0]  stat_misses;
    logic [7:0]  stat_bin;
  } outputs_t;

  outputs_t    gold_out;
  outputs_t    mutant_out;
  logic [24:0] gold_sweep_tau;
  logic [24:0] mutant_sweep_tau;
  logic [24:0] mutant_read_tau;

  // Power-up: the core reset is asserted in the first step (specification, Resets)
  logic       first_step;
  logic       ring_clk_rise;
  logic [1:0] clk_rises;
  logic       core_rst_n;

  formal_steps u_steps (
    .clk, .ring_clk (1'b0), .first_step, .ring_clk_rise, .clk_rises
  );

  assign core_rst_n = rst_n && !first_step;

  // Release 1.1 passes a code change flag with the swept delay
`ifdef CODE_CHANGE
`define CODE_CHANGE_PORT(copy) , .sweep_change (copy.sweep_change)
`else
`define CODE_CHANGE_PORT(copy)
`endif

`define FRONT_PORTS(copy, tau) \
    .clk, .rst_n (core_rst_n), .scan_en, .fe_valid, .fe_first, .fe_strobe, .fe_strobe_en, .fe_code, .fe_page, \
    .fe_tau, .primed, .row_data, .window, \
    .sync_valid         (copy.sync_valid), \
    .sample_we          (copy.sample_we), \
    .sample_lane        (copy.sample_lane), \
    .hold_load          (copy.hold_load), \
    .bank_men           (copy.bank_men), \
    .bank_wen           (copy.bank_wen), \
    .bank_ren           (copy.bank_ren), \
    .bank_addr          (copy.bank_addr), \
    .row_issue          (copy.row_issue), \
    .row_issue_last     (copy.row_issue_last), \
    .row_issue_final    (copy.row_issue_final), \
    .sweep_issuing      (copy.sweep_issuing), \
    .prime_req          (copy.prime_req), \
    .prime_page         (copy.prime_page), \
    .prime_code         (copy.prime_code), \
    .prime_shift        (copy.prime_shift), \
    .page_busy          (copy.page_busy), \
    .page_idle          (copy.page_idle), \
    .stat_short         (copy.stat_short), \
    .stat_long          (copy.stat_long), \
    .stat_swept         (copy.stat_swept), \
    .sweep_cycles_last  (copy.sweep_cycles_last), \
    .sweep_cycles_max   (copy.sweep_cycles_max), \
    .update_cycles_last (copy.update_cycles_last), \
    .update_cycles_max  (copy.update_cycles_max), \
    .res_valid          (copy.res_valid), \
    .res_bin            (copy.res_bin), \
    .res_i              (copy.res_i), \
    .res_q              (copy.res_q), \
    .res_last           (copy.res_last), \
    .sweep_tau          (tau) \
    `CODE_CHANGE_PORT(copy)

`define ESTIMATOR_PORTS(copy, tau) \
    .clk, .rst_n (core_rst_n), .scan_en, .cfg_est_enable, .cfg_threshold, .cfg_kp, .cfg_ki, .cfg_miss_limit, \
    .cfg_q0, .cfg_q1, .cfg_r, .cfg_p0, .cfg_p1, .shadow_freq, .shadow_delay, \
    .res_valid      (copy.res_valid), \
    .res_bin        (copy.res_bin), \
    .res_i          (copy.res_i), \
    .res_q          (copy.res_q), \
    .res_last       (copy.res_last), \
    .sweep_tau      (tau) \
    `CODE_CHANGE_PORT(copy), \
    .est_load       (copy.est_load), \
    .est_freq       (copy.est_freq), \
    .est_delay      (copy.est_delay), \
    .sync_valid     (copy.sync_valid), \
    .sync_word      (copy.sync_word), \
    .stat_tracking  (copy.stat_tracking), \
    .stat_lock      (copy.stat_lock), \
    .stat_misses    (copy.stat_misses), \
    .stat_bin       (copy.stat_bin)

  hs_track_front #(.LAGS(LAGS)) gold_front (`FRONT_PORTS(gold_out, gold_sweep_tau));
  hs_estimator gold_estimator (`ESTIMATOR_PORTS(gold_out, gold_sweep_tau));
  hs_track_front_mutant #(.LAGS(LAGS)) mutant_front (`FRONT_PORTS(mutant_out, mutant_sweep_tau));
  hs_estimator_mutant mutant_estimator (`ESTIMATOR_PORTS(mutant_out, mutant_read_tau));

  // The estimator reads the swept delay in the cycle that starts its update, and only there
  logic gold_reads_tau;

  assign gold_reads_tau = gold_estimator.busy && gold_estimator.step == '0;

`ifdef READ_GUARD
  // The copy with the inverted enable loads the swept delay one cycle after the original in the
  // first drain of a sweep, and also before the first result after reset. Neither falls in a
  // cycle that reads it.
  assign mutant_read_tau = mutant_sweep_tau;

  always_comb begin
    assert (!gold_reads_tau || gold_sweep_tau == mutant_sweep_tau);
  end

`include "track_guard.svh"
`include "track_pairs.svh"
`elsif GUARDED_READ
  // Once the read guard is proved, the copy may take the original delay in the cycles that read
  // it, which leaves its reachable states as they are
  assign mutant_read_tau = gold_reads_tau ? gold_sweep_tau : mutant_sweep_tau;

  always_comb begin
    assert (gold_out == mutant_out);
  end
`else
  assign mutant_read_tau = mutant_sweep_tau;

  always_comb begin
    assert (gold_out == mutant_out);
  end
`endif

endmodule
