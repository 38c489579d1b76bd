// Ring crossing of release 1.7 with its resets

module hs_ring_slice17 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_ready,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_refused
);

  // Resets, wired as in the top level
  logic core_rst_n;
  logic ring_rst_sync_n;

  hs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  hs_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  hs_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .ring_si         (ring_si),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_so         (ring_so),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_ready       (cmd_ready),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .cmd_refused     (cmd_refused)
  );

endmodule
