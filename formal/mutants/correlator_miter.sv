// Correlator miter

module correlator_miter #(
  parameter int LAGS = 8,
  parameter int WINDOW = 16 + LAGS - 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [255:0]      row_data,
  input  logic [WINDOW-1:0] window,
  input  logic              row_valid,
  input  logic              row_first,
  input  logic              row_last,
  input  logic              row_final,
  input  logic [24:0]       swept_tau,
  input  logic              swept_change
);

  typedef struct packed {
    logic        acc_done;
    logic        res_valid;
    logic [7:0]  res_bin;
    logic [17:0] res_i;
    logic [17:0] res_q;
    logic        res_last;
    logic [24:0] sweep_tau;
`ifdef CODE_CHANGE
    logic        sweep_change;
`endif
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  // Power-up: the core reset is asserted in the first step (specification, Resets)
  logic       first_step;
  logic       ring_clk_rise;
  logic [1:0] clk_rises;
  logic       core_rst_n;

  formal_steps u_steps (
    .clk, .ring_clk (1'b0), .first_step, .ring_clk_rise, .clk_rises
  );

  assign core_rst_n = rst_n && !first_step;

`ifdef CODE_CHANGE
`define CORRELATOR_CHANGE(copy) .swept_change, .sweep_change (copy.sweep_change),
`else
`define CORRELATOR_CHANGE(copy)
`endif

`define CORRELATOR_PORTS(copy) \
    .clk, .rst_n (core_rst_n), .scan_en, .row_data, .window, .row_valid, .row_first, .row_last, .row_final, \
    .swept_tau, `CORRELATOR_CHANGE(copy) \
    .acc_done  (copy.acc_done), \
    .res_valid (copy.res_valid), \
    .res_bin   (copy.res_bin), \
    .res_i     (copy.res_i), \
    .res_q     (copy.res_q), \
    .res_last  (copy.res_last), \
    .sweep_tau (copy.sweep_tau)

  hs_correlator #(.LAGS(LAGS)) gold_correlator (`CORRELATOR_PORTS(gold_out));
  hs_correlator_mutant #(.LAGS(LAGS)) mutant_correlator (`CORRELATOR_PORTS(mutant_out));

  // Every output in every step
  always_comb begin
    assert (gold_out == mutant_out);
  end

`ifdef GATE_INVARIANTS
`include "correlator_gate.svh"
`endif

endmodule
