// Ring crossing miter

module ring_miter #(
  parameter int CLK_RISES = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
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

  hs_ring_slice gold (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .test_mode, .ring_si, .ring_shift, .ring_update,
    .cmd_done, .cmd_rdata, .cmd_refused,
    .ring_so   (gold_out.ring_so),
    .cmd_valid (gold_out.cmd_valid),
    .cmd_write (gold_out.cmd_write),
    .cmd_addr  (gold_out.cmd_addr),
    .cmd_wdata (gold_out.cmd_wdata)
  );

  hs_ring_slice_mutant mutant (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .test_mode, .ring_si, .ring_shift, .ring_update,
    .cmd_done, .cmd_rdata, .cmd_refused,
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

  // clk at 133.3 MHz rises at least CLK_RISES times in each 20 MHz ring_clk cycle (Hoist-SYNC
  // specification, introduction). Mutant 10 needs two, since a ring update could otherwise be
  // taken before the core end of the crossing has left reset.
  always_comb begin
    if (ring_clk_rise && !first_step) begin
      assume (clk_rises >= 2'(CLK_RISES));
    end
  end

  // Every output at every step
  always_comb begin
    assert (gold_out == mutant_out);
  end

`include "ring_registers.svh"

endmodule
