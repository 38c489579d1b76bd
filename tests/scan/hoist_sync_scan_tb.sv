// Scan shift testbench

`timescale 1ns / 1ps

module hoist_sync_scan_tb;

  localparam real HALF_PERIOD = 25.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         prof_valid;
  wire  [7:0]  prof_bin;
  wire  [47:0] prof_data;
  wire         sync_valid;
  wire  [63:0] sync_word;
  wire         ring_so;

  hoist_sync dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_i         (10'd0),
    .smp_q         (10'd0),
    .smp_valid     (1'b0),
    .period_strobe (1'b0),
    .prof_valid    (prof_valid),
    .prof_ready    (1'b0),
    .prof_bin      (prof_bin),
    .prof_data     (prof_data),
    .sync_valid    (sync_valid),
    .sync_word     (sync_word),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_si       (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_so       (ring_so),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int unsigned core_cycles = 1400;
  int unsigned ring_cycles = 300;
  int unsigned seed = 1;
  string trace_file = "scan_trace.txt";
  int trace;

  // Shift one cycle of one clock and log what went in and what came out
  task automatic shift(input bit on_ring, input string phase);
    logic [8:0] pattern;
    pattern = 9'($urandom);
    #(HALF_PERIOD);
    $fwrite(trace, "%s %b %b\n", phase, pattern, scan_out);
    scan_in = pattern;
    #(HALF_PERIOD);
    if (on_ring) ring_clk = 1'b1;
    else clk = 1'b1;
    #(HALF_PERIOD);
    if (on_ring) ring_clk = 1'b0;
    else clk = 1'b0;
    #(HALF_PERIOD);
  endtask

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_file));
    void'($urandom(seed));
    trace = $fopen(trace_file, "w");
    if (trace == 0) $fatal(1, "cannot write %s", trace_file);

    // Shift the core chains with ring_clk held low
    $display("shifting %0d cycles on clk", core_cycles);
    for (int unsigned cycle = 0; cycle < core_cycles; cycle++) shift(1'b0, "clk");

    // Shift the ring chain with clk held low
    $display("shifting %0d cycles on ring_clk", ring_cycles);
    for (int unsigned cycle = 0; cycle < ring_cycles; cycle++) shift(1'b1, "ring_clk");

    #(HALF_PERIOD);
    $fwrite(trace, "end %b %b\n", scan_in, scan_out);
    $fclose(trace);
    $display("scan shift done");
    $finish;
  end

endmodule
