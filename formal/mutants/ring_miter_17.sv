// Ring crossing miter of release 1.7

module ring_miter17 #(
  parameter int CLK_RISES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        cmd_ready,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_refused
);

  typedef struct packed {
    logic        ring_so;
    logic        cmd_valid;
    logic        cmd_write;
    logic [7:0]  cmd_addr;
    logic [31:0] cmd_wdata;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  hs_ring_slice17 gold (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .test_mode, .ring_si, .ring_shift, .ring_update,
    .cmd_ready, .cmd_done, .cmd_rdata, .cmd_refused,
    .ring_so   (gold_out.ring_so),
    .cmd_valid (gold_out.cmd_valid),
    .cmd_write (gold_out.cmd_write),
    .cmd_addr  (gold_out.cmd_addr),
    .cmd_wdata (gold_out.cmd_wdata)
  );

  hs_ring_slice17_mutant mutant (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .test_mode, .ring_si, .ring_shift, .ring_update,
    .cmd_ready, .cmd_done, .cmd_rdata, .cmd_refused,
    .ring_so   (mutant_out.ring_so),
    .cmd_valid (mutant_out.cmd_valid),
    .cmd_write (mutant_out.cmd_write),
    .cmd_addr  (mutant_out.cmd_addr),
    .cmd_wdata (mutant_out.cmd_wdata)
  );

  // Find the clock edges
  logic       first_step;
  logic       ring_clk_rise;
  logic [1:0] clk_rises;

  formal_steps u_steps (
    .clk, .ring_clk, .first_step, .ring_clk_rise, .clk_rises
  );

  // Power-up with both resets asserted (Hoist-SYNC specification, Resets)
  always_comb begin
    if (first_step) begin
      assume (!rst_n && !ring_rst_n);
    end
  end

  // test_mode is 0 in functional use (Hoist-SYNC interface, Ports)
  always_comb begin
    assume (!test_mode);
  end

  // clk rises at least CLK_RISES times in each ring_clk cycle
  always_comb begin
    if (ring_clk_rise && !first_step) begin
      assume (clk_rises >= 2'(CLK_RISES));
    end
  end

  // Count the ring_clk rises of each reset, which must span four of them (Hoist-SYNC
  // specification, Resets)
  logic       core_reset_before;
  logic       ring_reset_before;
  logic [2:0] core_reset_rises;
  logic [2:0] ring_reset_rises;

  formal_resets u_resets (
    .ring_clk_rise, .rst_n, .ring_rst_n, .core_reset_before, .ring_reset_before, .core_reset_rises,
    .ring_reset_rises
  );

  always_comb begin
    if (!first_step && !core_reset_before && rst_n) begin
      assume (core_reset_rises == 3'd4);
    end
    if (!first_step && !ring_reset_before && ring_rst_n) begin
      assume (ring_reset_rises == 3'd4);
    end
  end

  // ring_so and cmd_valid at every step, and the command while cmd_valid is 1. The register
  // file reads the command only with cmd_valid, and the command registers also load, unused,
  // at a start that the ring end's clear cancels.
  always_comb begin
    assert (gold_out.ring_so == mutant_out.ring_so && gold_out.cmd_valid == mutant_out.cmd_valid
            && (!gold_out.cmd_valid || gold_out == mutant_out));
  end

`include "ring_registers.svh"

endmodule
