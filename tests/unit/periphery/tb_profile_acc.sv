// Profile accumulator unit testbench

`timescale 1ns / 1ps

module tb_profile_acc;

  localparam int BINS = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        res_valid = 1'b0;
  logic [7:0]  res_bin = '0;
  logic [17:0] res_i = '0;
  logic [17:0] res_q = '0;
  logic        res_last = 1'b0;
  logic [5:0]  cfg_int_len = '0;
  logic        prof_valid;
  logic [7:0]  prof_bin;
  logic [47:0] prof_data;
  logic        prof_ready = 1'b0;
  logic        stat_overrun;

  hs_profile_acc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .res_valid    (res_valid),
    .res_bin      (res_bin),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_last     (res_last),
    .cfg_int_len  (cfg_int_len),
    .prof_valid   (prof_valid),
    .prof_bin     (prof_bin),
    .prof_data    (prof_data),
    .prof_ready   (prof_ready),
    .stat_overrun (stat_overrun)
  );

  always #3.75 clk = ~clk;

  // Reference accumulation
  int          sum_i [BINS];
  int          sum_q [BINS];
  int          period_count = 0;
  int          period_total = 1;
  logic [55:0] expected [$];
  int          errors = 0;
  int          transfers = 0;
  int          overruns_seen = 0;
  int          overruns_expected = 0;
  int          full_scale_words = 0;
  int          stalls = 0;
  int          cycle = 0;
  bit          corrupt = 1'b0;
  bit          corrupted = 1'b0;

  function automatic int clamp24(input int value);
    if (value > 8388607) begin
      return 8388607;
    end
    if (value < -8388608) begin
      return -8388608;
    end
    return value;
  endfunction

  // Ready pattern: 0 low, 1 high, 2 random
  int ready_mode = 1;
  int ready_percent = 60;

  always @(negedge clk) begin
    cycle = cycle + 1;
    case (ready_mode)
      0: prof_ready = 1'b0;
      1: prof_ready = 1'b1;
      default: prof_ready = ($urandom_range(99) < ready_percent);
    endcase
  end

  // Check the profile port
  logic        held_valid = 1'b0;
  logic [7:0]  held_bin;
  logic [47:0] held_data;
  int          last_transfer = -10;
  int          burst = 0;
  int          longest_burst = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      if (prof_valid) begin
        $display("ERROR cycle %0d: prof_valid high in reset", cycle);
        errors = errors + 1;
      end
    end else begin
      if (held_valid && (!prof_valid || prof_bin != held_bin || prof_data != held_data)) begin
        $display("ERROR cycle %0d: port changed while stalled", cycle);
        errors = errors + 1;
      end
      held_valid <= prof_valid && !prof_ready;
      held_bin <= prof_bin;
      held_data <= prof_data;
      if (prof_valid && !prof_ready) begin
        stalls = stalls + 1;
      end
      if (stat_overrun) begin
        overruns_seen = overruns_seen + 1;
      end
      if (prof_valid && prof_ready) begin
        transfers = transfers + 1;
        burst = (last_transfer == cycle - 1) ? burst + 1 : 1;
        if (burst > longest_burst) begin
          longest_burst = burst;
        end
        last_transfer = cycle;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected word for bin %0d", cycle, prof_bin);
          errors = errors + 1;
        end else begin
          if ({prof_bin, prof_data} != expected[0]) begin
            if (errors < 10) begin
              $display("ERROR cycle %0d: bin %0d data %012x, expected bin %0d data %012x",
                       cycle, prof_bin, prof_data, expected[0][55:48], expected[0][47:0]);
            end
            errors = errors + 1;
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  // Finish an integration when its last period has been added
  task automatic settle_integration(input bit overrun);
    if (period_count != period_total) begin
      return;
    end
    period_count = 0;
    if (overrun) begin
      overruns_expected = overruns_expected + 1;
      return;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      if (sum_i[bin] <= -8388544 || sum_i[bin] >= 8388544 ||
          sum_q[bin] <= -8388544 || sum_q[bin] >= 8388544) begin
        full_scale_words = full_scale_words + 1;
      end
      expected.push_back({8'(bin), 24'(sum_i[bin]), 24'(sum_q[bin])});
    end
  endtask

  // Drive one period of results; the reference moves before the last result
  task automatic drive_period(input int magnitude, input int spacing_max, input bit overrun);
    int value_i [BINS];
    int value_q [BINS];
    int gap;
    for (int bin = 0; bin < BINS; bin++) begin
      value_i[bin] = $urandom_range(2 * magnitude) - magnitude;
      value_q[bin] = $urandom_range(2 * magnitude) - magnitude;
    end
    // Drive bins 3 and 4 to the ends of the result range
    if (magnitude > 100000) begin
      value_i[3] = 131071;
      value_q[3] = -131072;
      value_i[4] = -131072;
      value_q[4] = 131071;
    end

    if (period_count == 0) begin
      period_total = int'(cfg_int_len) + 1;
      for (int bin = 0; bin < BINS; bin++) begin
        sum_i[bin] = value_i[bin];
        sum_q[bin] = value_q[bin];
      end
    end else begin
      for (int bin = 0; bin < BINS; bin++) begin
        sum_i[bin] = clamp24(sum_i[bin] + value_i[bin]);
        sum_q[bin] = clamp24(sum_q[bin] + value_q[bin]);
      end
    end

    for (int bin = 0; bin < BINS; bin++) begin
      @(negedge clk);
      if (bin == BINS - 1) begin
        period_count = period_count + 1;
        settle_integration(overrun);
      end
      res_valid = 1'b1;
      res_bin = 8'(bin);
      res_i = 18'(value_i[bin]);
      res_q = 18'(value_q[bin]);
      res_last = (bin == BINS - 1);
      if (corrupt && !corrupted && period_count == 1 && bin == 17) begin
        res_i = res_i ^ 18'h10;
        corrupted = 1'b1;
      end
      @(negedge clk);
      res_valid = 1'b0;
      res_last = 1'b0;
      gap = $urandom_range(spacing_max - 2);
      if (bin % 8 == 7 && $urandom_range(3) == 0) begin
        gap = gap + 16;
      end
      repeat (gap) @(negedge clk);
    end
  endtask

  // Run one integration with the read-out of the previous one finished
  task automatic integration(input int length, input int magnitude, input int spacing_max);
    cfg_int_len = 6'(length - 1);
    for (int index = 0; index < length; index++) begin
      if (index == length - 1) begin
        wait (expected.size() == 0);
        repeat (4) @(negedge clk);
      end
      drive_period(magnitude, spacing_max, 1'b0);
      if (index == 0) begin
        cfg_int_len = 6'($urandom_range(63));
      end
      repeat ($urandom_range(40, 10)) @(negedge clk);
    end
  endtask

  int seed = 1;
  int first_transfer;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    corrupt = $test$plusargs("corrupt");

    // Give the asynchronous reset a falling edge
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Single periods at full port rate
    $display("  single periods, prof_ready held high");
    ready_mode = 1;
    for (int index = 0; index < 3; index++) begin
      integration(1, 65536, 3);
    end
    wait (expected.size() == 0);
    if (longest_burst < BINS) begin
      $display("ERROR: longest back-to-back burst %0d words, expected %0d", longest_burst, BINS);
      errors = errors + 1;
    end

    // Several periods with a stalling port
    $display("  integrations of 3 and 2 periods, random prof_ready");
    ready_mode = 2;
    ready_percent = 50;
    integration(3, 65536, 4);
    ready_percent = 20;
    integration(2, 65536, 3);
    ready_percent = 90;
    integration(3, 65536, 2);

    // Overrun while the port is held off
    $display("  overrun with prof_ready held low");
    wait (expected.size() == 0);
    cfg_int_len = 6'd0;
    drive_period(65536, 3, 1'b0);
    ready_mode = 0;
    repeat (30) @(negedge clk);
    drive_period(65536, 3, 1'b1);
    repeat (30) @(negedge clk);
    ready_mode = 2;
    ready_percent = 70;
    wait (expected.size() == 0);
    repeat (10) @(negedge clk);
    drive_period(65536, 3, 1'b0);
    wait (expected.size() == 0);

    // Saturation over a long integration
    $display("  64 periods near full scale");
    ready_mode = 1;
    integration(64, 131071, 2);
    wait (expected.size() == 0);

    // Reset in the middle of a read-out and of an integration
    $display("  reset during a read-out and an integration");
    ready_mode = 2;
    ready_percent = 30;
    cfg_int_len = 6'd0;
    drive_period(65536, 3, 1'b0);
    cfg_int_len = 6'd2;
    drive_period(65536, 3, 1'b0);
    wait (expected.size() < 200);
    @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    period_count = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    integration(1, 65536, 3);
    integration(2, 65536, 3);
    wait (expected.size() == 0);
    repeat (20) @(negedge clk);

    if (overruns_seen != overruns_expected) begin
      $display("ERROR: %0d overrun pulses, expected %0d", overruns_seen, overruns_expected);
      errors = errors + 1;
    end
    $display("  %0d words transferred, %0d stall cycles, %0d words at full scale, %0d overruns",
             transfers, stalls, full_scale_words, overruns_seen);
    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED with %0d errors", errors);
    end
    $finish;
  end

  // Bound the run time
  initial begin
    #20ms;
    $display("ERROR: time limit reached");
    $display("TEST FAILED");
    $finish;
  end

endmodule
