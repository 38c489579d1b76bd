// Front-end unit testbench

`timescale 1ns / 1ps

module tb_front_end;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        period_strobe = 1'b0;
  logic        cfg_capture_enable = 1'b0;
  logic [1:0]  cfg_code = '0;
  logic        cfg_page = 1'b0;
  logic        ring_freq_we = 1'b0;
  logic        ring_delay_we = 1'b0;
  logic [31:0] ring_wdata = '0;
  logic        est_load = 1'b0;
  logic [23:0] est_freq = '0;
  logic [24:0] est_delay = '0;
  logic [23:0] shadow_freq;
  logic [24:0] shadow_delay;
  logic        fe_valid;
  logic [15:0] fe_sample;
  logic        fe_first;
  logic        fe_strobe;
  logic        fe_strobe_en;
  logic [1:0]  fe_code;
  logic        fe_page;
  logic [24:0] fe_tau;

  hs_front_end dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_valid          (smp_valid),
    .period_strobe      (period_strobe),
    .cfg_capture_enable (cfg_capture_enable),
    .cfg_code           (cfg_code),
    .cfg_page           (cfg_page),
    .ring_freq_we       (ring_freq_we),
    .ring_delay_we      (ring_delay_we),
    .ring_wdata         (ring_wdata),
    .est_load           (est_load),
    .est_freq           (est_freq),
    .est_delay          (est_delay),
    .shadow_freq        (shadow_freq),
    .shadow_delay       (shadow_delay),
    .fe_valid           (fe_valid),
    .fe_sample          (fe_sample),
    .fe_first           (fe_first),
    .fe_strobe          (fe_strobe),
    .fe_strobe_en       (fe_strobe_en),
    .fe_code            (fe_code),
    .fe_page            (fe_page),
    .fe_tau             (fe_tau)
  );

  always #3.75 clk = ~clk;

  string stimulus_path;
  string log_path;
  int    stimulus;
  int    log_file;
  int    cycle = 0;
  int    fields;
  logic [23:0] last_freq = '0;
  logic [24:0] last_delay = '0;
  logic [31:0] word_valid, word_strobe, word_enable, word_code, word_page;
  logic [31:0] word_ring_freq, word_ring_delay, word_est, word_i, word_q;
  logic [31:0] word_wdata, word_est_freq, word_est_delay;

  // Log the output stream and every shadow change
  task automatic log_outputs();
    if (fe_valid || fe_strobe) begin
      $fdisplay(log_file, "E %0d %0d %0d %0d %0d %0d %0d %04x %07x",
                cycle, fe_valid, fe_first, fe_strobe, fe_strobe_en, fe_code, fe_page,
                fe_sample, fe_tau);
    end
    if (shadow_freq != last_freq || shadow_delay != last_delay) begin
      $fdisplay(log_file, "S %0d %06x %07x", cycle, shadow_freq, shadow_delay);
      last_freq = shadow_freq;
      last_delay = shadow_delay;
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no +stimulus file given");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log file given");
    end
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end
    log_file = $fopen(log_path, "w");

    // Hold reset for a few cycles
    // Give the asynchronous reset a falling edge
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Apply one stimulus line per cycle
    while (!$feof(stimulus)) begin
      @(negedge clk);
      cycle = cycle + 1;
      log_outputs();
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       word_valid, word_strobe, word_enable, word_code, word_page,
                       word_ring_freq, word_ring_delay, word_est, word_i, word_q,
                       word_wdata, word_est_freq, word_est_delay);
      if (fields != 13) begin
        break;
      end
      smp_valid = word_valid[0];
      period_strobe = word_strobe[0];
      cfg_capture_enable = word_enable[0];
      cfg_code = word_code[1:0];
      cfg_page = word_page[0];
      ring_freq_we = word_ring_freq[0];
      ring_delay_we = word_ring_delay[0];
      est_load = word_est[0];
      smp_i = word_i[9:0];
      smp_q = word_q[9:0];
      ring_wdata = word_wdata;
      est_freq = word_est_freq[23:0];
      est_delay = word_est_delay[24:0];
    end

    // Drain the pipeline
    repeat (12) begin
      @(negedge clk);
      cycle = cycle + 1;
      log_outputs();
      smp_valid = 1'b0;
      period_strobe = 1'b0;
      ring_freq_we = 1'b0;
      ring_delay_we = 1'b0;
      est_load = 1'b0;
    end
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
