// Port trace for the lockstep check

module hs_lockstep_trace (
  input logic        clk,
  input logic        rst_n,
  input logic [9:0]  smp_i,
  input logic [9:0]  smp_q,
  input logic        smp_valid,
  input logic        period_strobe,
  input logic        prof_valid,
  input logic        prof_ready,
  input logic [7:0]  prof_bin,
  input logic [47:0] prof_data,
  input logic        sync_valid,
  input logic [63:0] sync_word,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_si,
  input logic        ring_shift,
  input logic        ring_update,
  input logic        ring_so,
  input logic        scan_en,
  input logic        test_mode,
  input logic [8:0]  scan_in,
  input logic [8:0]  scan_out
);

  int file = 0;
  longint clk_cycles = 0;
  longint ring_cycles = 0;

  // Open one file a run, named after the run
  initial begin
    string run_name;
    string path;
    run_name = "workload";
    void'($value$plusargs("test=%s", run_name));
`ifdef LOCKSTEP_TRACE_DIR
    path = {`LOCKSTEP_TRACE_DIR, "/", run_name, ".trace"};
`else
    $fatal(1, "lockstep trace: LOCKSTEP_TRACE_DIR is not defined");
`endif
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "lockstep trace: cannot open %s", path);
    $fwrite(file, "H clk cycle rst_n smp_i smp_q smp_valid period_strobe prof_ready ring_rst_n ring_si ");
    $fwrite(file, "ring_shift ring_update scan_en test_mode scan_in > prof_valid prof_bin prof_data ");
    $fwrite(file, "sync_valid sync_word ring_so scan_out\n");
    $fwrite(file, "H ring_clk cycle ring_rst_n ring_shift ring_update ring_si > ring_so\n");
  end

  // Sample before the edge, as the flops see it
  always @(posedge clk) begin
    if (file != 0) begin
      $fwrite(file, "C %0d %h %h %h %h %h %h %h %h %h %h %h %h %h > %h %h %h %h %h %h %h\n", clk_cycles,
              rst_n, smp_i, smp_q, smp_valid, period_strobe, prof_ready, ring_rst_n, ring_si, ring_shift,
              ring_update, scan_en, test_mode, scan_in, prof_valid, prof_bin, prof_data, sync_valid,
              sync_word, ring_so, scan_out);
    end
    clk_cycles++;
  end

  always @(posedge ring_clk) begin
    if (file != 0) begin
      $fwrite(file, "R %0d %h %h %h %h > %h\n", ring_cycles, ring_rst_n, ring_shift, ring_update, ring_si,
              ring_so);
    end
    ring_cycles++;
  end

  // Close with the counts, so that a run cut short leaves no end line
  final begin
    if (file != 0) begin
      $fwrite(file, "E %0d %0d\n", clk_cycles, ring_cycles);
      $fclose(file);
    end
  end

endmodule

bind hoist_sync hs_lockstep_trace u_lockstep_trace (
  .clk           (clk),
  .rst_n         (rst_n),
  .smp_i         (smp_i),
  .smp_q         (smp_q),
  .smp_valid     (smp_valid),
  .period_strobe (period_strobe),
  .prof_valid    (prof_valid),
  .prof_ready    (prof_ready),
  .prof_bin      (prof_bin),
  .prof_data     (prof_data),
  .sync_valid    (sync_valid),
  .sync_word     (sync_word),
  .ring_clk      (ring_clk),
  .ring_rst_n    (ring_rst_n),
  .ring_si       (ring_si),
  .ring_shift    (ring_shift),
  .ring_update   (ring_update),
  .ring_so       (ring_so),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);
