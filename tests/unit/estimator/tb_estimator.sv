// Estimator unit testbench

module tb_estimator;

  localparam int MAX_PERIODS = 4096;
  localparam int SYNC_TIMEOUT = 600;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        res_valid = 1'b0;
  logic [7:0]  res_bin = '0;
  logic [17:0] res_i = '0;
  logic [17:0] res_q = '0;
  logic        res_last = 1'b0;
  logic [24:0] sweep_tau = '0;
  logic        cfg_est_enable = 1'b0;
  logic [17:0] cfg_threshold = '0;
  logic [3:0]  cfg_kp = '0;
  logic [3:0]  cfg_ki = '0;
  logic [4:0]  cfg_miss_limit = '0;
  logic [31:0] cfg_q0 = '0;
  logic [31:0] cfg_q1 = '0;
  logic [31:0] cfg_r = '0;
  logic [31:0] cfg_p0 = '0;
  logic [31:0] cfg_p1 = '0;
  logic [23:0] shadow_freq = '0;
  logic [24:0] shadow_delay = '0;
  logic        est_load;
  logic [23:0] est_freq;
  logic [24:0] est_delay;
  logic        sync_valid;
  logic [63:0] sync_word;
  logic        stat_tracking;
  logic        stat_lock;
  logic [4:0]  stat_misses;
  logic [7:0]  stat_bin;

  hs_estimator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  always #3750ps clk = !clk;

  // Hold the stimulus
  logic [323:0] periods [0:MAX_PERIODS];
  logic [39:0]  results [0:MAX_PERIODS * 256 - 1];
  logic [171:0] preloads [0:MAX_PERIODS];
  int           period_count;
  int           log_file;
  int           cycle = 0;
  int           period = 0;
  int           current = 0;
  int           errors = 0;

  // Keep the shadow words as the front end does
  logic        load_pending = 1'b0;
  logic        ring_at_load = 1'b0;
  logic [23:0] ring_load_freq;
  logic [24:0] ring_load_delay;
  logic [23:0] load_freq;
  logic [24:0] load_delay;

  // Log outputs once per cycle, in the middle of the cycle
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (load_pending) begin
      shadow_freq <= ring_at_load ? ring_load_freq : load_freq;
      shadow_delay <= ring_at_load ? ring_load_delay : load_delay;
    end
    load_pending <= rst_n && est_load;
    load_freq <= est_freq;
    load_delay <= est_delay;
    if (rst_n && est_load) begin
      $fdisplay(log_file, "LOAD %0d %0d %06h %07h", current, cycle, est_freq, est_delay);
    end
    if (rst_n && sync_valid) begin
      $fdisplay(log_file, "SYNC %0d %0d %016h %0d %0d %0d %0d", current, cycle, sync_word,
                stat_tracking, stat_lock, stat_misses, stat_bin);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_period(input int index);
    logic [323:0] header;
    logic [39:0]  entry;
    logic         do_reset;
    logic         pre_ring;
    logic [171:0] preload;
    int           gap;
    int           waited;

    header = periods[index];
    current = index;
    do_reset = header[317];
    cfg_est_enable = header[316];
    cfg_threshold = header[315:298];
    cfg_kp = header[297:294];
    cfg_ki = header[293:290];
    cfg_miss_limit = header[289:285];
    cfg_q0 = header[284:253];
    cfg_q1 = header[252:221];
    cfg_r = header[220:189];
    cfg_p0 = header[188:157];
    cfg_p1 = header[156:125];
    sweep_tau = header[124:100];
    pre_ring = header[99];
    ring_at_load = header[49];
    ring_load_freq = header[48:25];
    ring_load_delay = header[24:0];

    // Apply reset and ring writes ahead of the sweep
    if (do_reset) begin
      $display("period %0d: reset", index);
      rst_n = 1'b0;
      wait_cycles(3);
      shadow_freq = '0;
      shadow_delay = '0;
      rst_n = 1'b1;
      wait_cycles(2);
    end
    if (pre_ring) begin
      shadow_freq = header[98:75];
      shadow_delay = header[74:50];
    end

    // Set the filter state directly to reach corners that tracking never reaches from reset
    preload = preloads[index];
    if (preload[170]) begin
      dut.u_phase_loop.fint = preload[169:146];
      dut.u_kalman.rho = preload[145:121];
      dut.u_kalman.u = preload[120:96];
      dut.u_kalman.p11 = preload[95:64];
      dut.u_kalman.p01 = preload[63:32];
      dut.u_kalman.p00 = preload[31:0];
    end

    // Drive the results of one sweep
    for (int bin = 0; bin < 256; bin++) begin
      entry = results[(index - 1) * 256 + bin];
      res_valid = 1'b1;
      res_bin = bin[7:0];
      res_i = entry[35:18];
      res_q = entry[17:0];
      res_last = bin == 255;
      if (res_last) begin
        $fdisplay(log_file, "LAST %0d %0d", index, cycle);
      end
      gap = int'(entry[39:36]);
      wait_cycles(1);
      res_valid = 1'b0;
      res_last = 1'b0;

      // Scramble the idle bus to show that only valid results count
      res_i = 18'h2aaaa;
      res_q = 18'h15555;
      wait_cycles(gap - 1);
    end

    // Wait for the sync word, then idle a few cycles
    waited = 0;
    while (!sync_valid && waited < SYNC_TIMEOUT) begin
      wait_cycles(1);
      waited++;
    end
    if (!sync_valid) begin
      $error("period %0d: no sync word within %0d cycles", index, SYNC_TIMEOUT);
      errors++;
    end
    wait_cycles(1 + int'(header[320:318]));
  endtask

  initial begin
    string stim_dir;
    if (!$value$plusargs("stim=%s", stim_dir)) begin
      $fatal(1, "no +stim=DIR given");
    end
    $readmemh({stim_dir, "/periods.hex"}, periods);
    $readmemh({stim_dir, "/results.hex"}, results);
    $readmemh({stim_dir, "/preload.hex"}, preloads);
    period_count = int'(periods[0][31:0]);
    log_file = $fopen({stim_dir, "/out.log"}, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s/out.log", stim_dir);
    end
    $display("running %0d periods", period_count);

    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);
    for (period = 0; period < period_count; period++) begin
      run_period(period + 1);
      if (period % 50 == 49) begin
        $display("%0d periods done", period + 1);
      end
    end
    wait_cycles(10);
    $fdisplay(log_file, "END %0d %0d", errors, cycle);
    $fclose(log_file);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
