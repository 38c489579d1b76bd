// Sweep control miter

module sweep_ctrl_miter #(
  parameter int LAGS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic        fe_strobe,
  input  logic        fe_strobe_en,
  input  logic [1:0]  fe_code,
  input  logic        fe_page,
  input  logic [24:0] fe_tau,
  input  logic        primed,
  input  logic        acc_done,
  input  logic        sync_valid
);

  // Outputs of each copy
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
    logic        row_valid;
    logic        row_first;
    logic        row_last;
    logic        row_final;
    logic [24:0] swept_tau;
`ifdef CODE_CHANGE
    logic        swept_change;
`endif
    logic [1:0]  page_idle;
    logic        stat_short;
    logic        stat_long;
    logic        stat_swept;
    logic [15:0] sweep_cycles_last;
    logic [15:0] sweep_cycles_max;
    logic [15:0] update_cycles_last;
    logic [15:0] update_cycles_max;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  hs_sweep_ctrl #(.LAGS(LAGS)) gold (
    .clk, .rst_n, .fe_valid, .fe_first, .fe_strobe, .fe_strobe_en, .fe_code, .fe_page, .fe_tau,
    .primed, .acc_done, .sync_valid,
`ifdef CLOCK_GATES
    .scan_en            (1'b0),
`endif
    .sample_we          (gold_out.sample_we),
    .sample_lane        (gold_out.sample_lane),
    .hold_load          (gold_out.hold_load),
    .bank_men           (gold_out.bank_men),
    .bank_wen           (gold_out.bank_wen),
    .bank_ren           (gold_out.bank_ren),
    .bank_addr          (gold_out.bank_addr),
    .row_issue          (gold_out.row_issue),
    .row_issue_last     (gold_out.row_issue_last),
    .row_issue_final    (gold_out.row_issue_final),
    .sweep_issuing      (gold_out.sweep_issuing),
    .prime_req          (gold_out.prime_req),
    .prime_page         (gold_out.prime_page),
    .prime_code         (gold_out.prime_code),
    .prime_shift        (gold_out.prime_shift),
    .page_busy          (gold_out.page_busy),
    .row_valid          (gold_out.row_valid),
    .row_first          (gold_out.row_first),
    .row_last           (gold_out.row_last),
    .row_final          (gold_out.row_final),
    .swept_tau          (gold_out.swept_tau),
`ifdef CODE_CHANGE
    .swept_change       (gold_out.swept_change),
`endif
    .page_idle          (gold_out.page_idle),
    .stat_short         (gold_out.stat_short),
    .stat_long          (gold_out.stat_long),
    .stat_swept         (gold_out.stat_swept),
    .sweep_cycles_last  (gold_out.sweep_cycles_last),
    .sweep_cycles_max   (gold_out.sweep_cycles_max),
    .update_cycles_last (gold_out.update_cycles_last),
    .update_cycles_max  (gold_out.update_cycles_max)
  );

  hs_sweep_ctrl_mutant #(.LAGS(LAGS)) mutant (
    .clk, .rst_n, .fe_valid, .fe_first, .fe_strobe, .fe_strobe_en, .fe_code, .fe_page, .fe_tau,
    .primed, .acc_done, .sync_valid,
`ifdef CLOCK_GATES
    .scan_en            (1'b0),
`endif
    .sample_we          (mutant_out.sample_we),
    .sample_lane        (mutant_out.sample_lane),
    .hold_load          (mutant_out.hold_load),
    .bank_men           (mutant_out.bank_men),
    .bank_wen           (mutant_out.bank_wen),
    .bank_ren           (mutant_out.bank_ren),
    .bank_addr          (mutant_out.bank_addr),
    .row_issue          (mutant_out.row_issue),
    .row_issue_last     (mutant_out.row_issue_last),
    .row_issue_final    (mutant_out.row_issue_final),
    .sweep_issuing      (mutant_out.sweep_issuing),
    .prime_req          (mutant_out.prime_req),
    .prime_page         (mutant_out.prime_page),
    .prime_code         (mutant_out.prime_code),
    .prime_shift        (mutant_out.prime_shift),
    .page_busy          (mutant_out.page_busy),
    .row_valid          (mutant_out.row_valid),
    .row_first          (mutant_out.row_first),
    .row_last           (mutant_out.row_last),
    .row_final          (mutant_out.row_final),
    .swept_tau          (mutant_out.swept_tau),
`ifdef CODE_CHANGE
    .swept_change       (mutant_out.swept_change),
`endif
    .page_idle          (mutant_out.page_idle),
    .stat_short         (mutant_out.stat_short),
    .stat_long          (mutant_out.stat_long),
    .stat_swept         (mutant_out.stat_swept),
    .sweep_cycles_last  (mutant_out.sweep_cycles_last),
    .sweep_cycles_max   (mutant_out.sweep_cycles_max),
    .update_cycles_last (mutant_out.update_cycles_last),
    .update_cycles_max  (mutant_out.update_cycles_max)
  );

  // Power-up with rst_n asserted (Hoist-SYNC specification, Resets)
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // Every output in every cycle
  always_comb begin
    assert (gold_out == mutant_out);
  end

  // The copy without reset keeps its markers until the first edge in reset, while the original
  // clears them at once. The marker stages after it are held in reset meanwhile.
  always_comb begin
    if (!first_step && rst_n) begin
      assert (gold.marks_addr == mutant.marks_addr);
    end
  end

`include "sweep_ctrl_registers.svh"

endmodule
