// Datapath unit testbench

module tb_datapath;

  parameter int LAGS = 8;
  parameter bit REPEAT_BROADCAST = 1'b0;
  parameter int SEED = 1;

  localparam int GROUPS = (256 + LAGS - 1) / LAGS;
  localparam int WINDOW = 16 + LAGS - 1;
  localparam int LATENCY = REPEAT_BROADCAST ? 5 : 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Front end stream
  logic        fe_valid = 1'b0;
  logic [15:0] fe_sample = 16'd0;
  logic        fe_first = 1'b0;
  logic        fe_strobe = 1'b0;
  logic        fe_strobe_en = 1'b0;
  logic [1:0]  fe_code = 2'd0;
  logic        fe_page = 1'b0;
  logic [24:0] fe_tau = 25'd0;

  // Register file side
  logic        code_req = 1'b0;
  logic        code_we = 1'b0;
  logic [7:0]  code_addr = 8'd0;
  logic [15:0] code_wdata = 16'd0;
  logic        code_ack;
  logic [15:0] code_rdata;
  logic        code_refused;
  logic        sync_valid = 1'b0;

  // Units under test
  logic              sample_we;
  logic [3:0]        sample_lane;
  logic              hold_load;
  logic              bank_men;
  logic              bank_wen;
  logic              bank_ren;
  logic [5:0]        bank_addr;
  logic              row_issue;
  logic              row_issue_last;
  logic              row_issue_final;
  logic              sweep_issuing;
  logic              prime_req;
  logic              prime_page;
  logic [1:0]        prime_code;
  logic [8:0]        prime_shift;
  logic              primed;
  logic [1:0]        page_busy;
  logic              row_valid;
  logic              row_first;
  logic              row_last;
  logic              row_final;
  logic [24:0]       swept_tau;
  logic              acc_done;
  logic [1:0]        page_idle;
  logic              stat_short;
  logic              stat_long;
  logic              stat_swept;
  logic [15:0]       sweep_cycles_last;
  logic [15:0]       sweep_cycles_max;
  logic [15:0]       update_cycles_last;
  logic [15:0]       update_cycles_max;
  logic [255:0]      row_data;
  logic [WINDOW-1:0] window;
  logic              res_valid;
  logic [7:0]        res_bin;
  logic [17:0]       res_i;
  logic [17:0]       res_q;
  logic              res_last;
  logic [24:0]       sweep_tau;

  hs_sweep_ctrl #(.LAGS(LAGS)) u_sweep_ctrl (
    .clk(clk), .rst_n(rst_n),
    .fe_valid(fe_valid), .fe_first(fe_first), .fe_strobe(fe_strobe), .fe_strobe_en(fe_strobe_en),
    .fe_code(fe_code), .fe_page(fe_page), .fe_tau(fe_tau),
    .sample_we(sample_we), .sample_lane(sample_lane), .hold_load(hold_load),
    .bank_men(bank_men), .bank_wen(bank_wen), .bank_ren(bank_ren), .bank_addr(bank_addr),
    .row_issue(row_issue), .row_issue_last(row_issue_last), .row_issue_final(row_issue_final),
    .sweep_issuing(sweep_issuing), .prime_req(prime_req), .prime_page(prime_page),
    .prime_code(prime_code), .prime_shift(prime_shift), .primed(primed), .page_busy(page_busy),
    .row_valid(row_valid), .row_first(row_first), .row_last(row_last), .row_final(row_final),
    .swept_tau(swept_tau), .acc_done(acc_done), .sync_valid(sync_valid),
    .page_idle(page_idle), .stat_short(stat_short), .stat_long(stat_long), .stat_swept(stat_swept),
    .sweep_cycles_last(sweep_cycles_last), .sweep_cycles_max(sweep_cycles_max),
    .update_cycles_last(update_cycles_last), .update_cycles_max(update_cycles_max)
  );

  hs_sample_buffer u_sample_buffer (
    .clk(clk), .sample_we(sample_we), .sample_lane(sample_lane), .sample(fe_sample),
    .hold_load(hold_load), .bank_men(bank_men), .bank_wen(bank_wen), .bank_ren(bank_ren),
    .bank_addr(bank_addr), .row_data(row_data)
  );

  hs_code_store #(.LAGS(LAGS)) u_code_store (
    .clk(clk), .rst_n(rst_n),
    .row_issue(row_issue), .row_issue_last(row_issue_last), .row_issue_final(row_issue_final),
    .sweep_issuing(sweep_issuing), .prime_req(prime_req), .prime_page(prime_page),
    .prime_code(prime_code), .prime_shift(prime_shift), .primed(primed), .page_busy(page_busy),
    .window(window), .code_req(code_req), .code_we(code_we), .code_addr(code_addr),
    .code_wdata(code_wdata), .code_ack(code_ack), .code_rdata(code_rdata), .code_refused(code_refused)
  );

  hs_correlator #(.LAGS(LAGS), .REPEAT_BROADCAST(REPEAT_BROADCAST)) u_correlator (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .row_data(row_data), .window(window), .row_valid(row_valid), .row_first(row_first),
    .row_last(row_last), .row_final(row_final), .swept_tau(swept_tau), .acc_done(acc_done),
    .res_valid(res_valid), .res_bin(res_bin), .res_i(res_i), .res_q(res_q), .res_last(res_last),
    .sweep_tau(sweep_tau)
  );

  // Reference state
  logic [15:0] code_mem [256];
  int          errors = 0;
  int          rng;

  typedef struct {
    int          lag_i [256];
    int          lag_q [256];
    logic [24:0] tau;
  } expect_t;

  expect_t     expected [$];
  int          results_seen = 0;
  int          sweeps_checked = 0;
  int          shorts = 0;
  int          longs = 0;
  int          swepts = 0;

  logic [7:0]  period_i [512];
  logic [7:0]  period_q [512];

  function automatic int random_below(int limit);
    rng = rng * 1103515245 + 12345;
    return int'((unsigned'(rng) >> 8) % unsigned'(limit));
  endfunction

  function automatic int chip_sign(logic page, logic [1:0] code, int index);
    logic [15:0] word;
    word = code_mem[{page, code, 5'(index / 16)}];
    return word[index % 16] ? -1 : 1;
  endfunction

  // Compute the lag sums from the specification's formula
  function automatic void push_expected(logic page, logic [1:0] code, logic [24:0] tau);
    expect_t entry;
    int shift;
    shift = int'(tau[24:16]);
    for (int lag = 0; lag < 256; lag++) begin
      entry.lag_i[lag] = 0;
      entry.lag_q[lag] = 0;
      for (int n = 0; n < 512; n++) begin
        int sign;
        sign = chip_sign(page, code, (n - lag + shift + 1024) % 512);
        entry.lag_i[lag] += sign * int'(signed'(period_i[n]));
        entry.lag_q[lag] += sign * int'(signed'(period_q[n]));
      end
    end
    entry.tau = tau;
    expected.push_back(entry);
  endfunction

  // Drive the stream one cycle at a time
  int history [8];
  int history_at = 0;
  int history_sum = 0;

  task automatic step(logic valid, logic [15:0] sample, logic first, logic strobe, logic enable,
                      logic [1:0] code, logic page, logic [24:0] tau);
    fe_valid <= valid;
    fe_sample <= sample;
    fe_first <= first;
    fe_strobe <= strobe;
    fe_strobe_en <= enable;
    fe_code <= code;
    fe_page <= page;
    fe_tau <= tau;
    history_sum -= history[history_at];
    history[history_at] = int'(valid);
    history_sum += int'(valid);
    history_at = (history_at + 1) % 8;
    @(posedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 16'd0, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0, 25'd0);
  endtask

  // Send samples at no more than three in any eight cycles
  task automatic send_samples(int count, bit first_with_strobe, logic [1:0] code, logic page,
                              logic [24:0] tau, int pattern, bit record);
    int sent;
    sent = 0;
    while (sent < count) begin
      bit go;
      go = (history_sum - history[history_at] + 1 <= 3);
      go = go && (pattern == 0 || random_below(4) != 0);
      if (sent == 0 && first_with_strobe) begin
        go = 1'b1;
      end
      if (go) begin
        logic [7:0] value_i;
        logic [7:0] value_q;
        if (pattern == 2) begin
          value_i = 8'h80;
          value_q = 8'h7f;
        end else begin
          value_i = 8'(random_below(256));
          value_q = 8'(random_below(256));
        end
        if (record && sent < 512) begin
          period_i[sent] = value_i;
          period_q[sent] = value_q;
        end
        step(1'b1, {value_i, value_q}, sent == 0, sent == 0 && first_with_strobe, 1'b1, code, page, tau);
        sent++;
      end else begin
        step(1'b0, 16'd0, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0, 25'd0);
      end
    end
  endtask

  task automatic strobe(logic enable, logic [1:0] code, logic page);
    step(1'b0, 16'd0, 1'b0, 1'b1, enable, code, page, 25'd0);
  endtask

  // Run one full period from its strobe
  task automatic period(logic [1:0] code, logic page, logic [24:0] tau, int pattern, int extra);
    $display("[tb] period: code %0d page %0d k %0d pattern %0d extra %0d", code, page, tau[24:16], pattern, extra);
    strobe(1'b1, code, page);
    send_samples(512, 1'b0, code, page, tau, pattern, 1'b1);
    push_expected(page, code, tau);
    if (extra > 0) begin
      send_samples(extra, 1'b0, code, page, tau, pattern, 1'b0);
    end
  endtask

  // Code store access as the register file makes it
  task automatic code_access(logic write, logic [7:0] address, logic [15:0] data,
                             output logic [15:0] read_data, output logic refused);
    int waited;
    code_req <= 1'b1;
    code_we <= write;
    code_addr <= address;
    code_wdata <= data;
    @(posedge clk);
    code_req <= 1'b0;
    waited = 0;
    while (!code_ack) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        $error("code access to %02x never acknowledged", address);
        errors++;
        break;
      end
    end
    read_data = code_rdata;
    refused = code_refused;
  endtask

  // Check results as they drain
  int next_bin = 0;

  always @(posedge clk) begin
    if (res_valid) begin
      if (expected.size() == 0) begin
        $error("result for bin %0d with no swept period", res_bin);
        errors++;
      end else begin
        if (int'(res_bin) != next_bin) begin
          $error("bin %0d out of order, expected %0d", res_bin, next_bin);
          errors++;
        end
        if (int'(signed'(res_i)) != expected[0].lag_i[res_bin] || int'(signed'(res_q)) != expected[0].lag_q[res_bin]) begin
          $error("bin %0d: got (%0d, %0d), expected (%0d, %0d)", res_bin, signed'(res_i), signed'(res_q),
                 expected[0].lag_i[res_bin], expected[0].lag_q[res_bin]);
          errors++;
        end
        if (sweep_tau != expected[0].tau) begin
          $error("sweep_tau %h, expected %h", sweep_tau, expected[0].tau);
          errors++;
        end
        if (res_last != (res_bin == 8'd255)) begin
          $error("res_last %0d at bin %0d", res_last, res_bin);
          errors++;
        end
        results_seen++;
        next_bin++;
        if (res_last) begin
          void'(expected.pop_front());
          next_bin = 0;
          sweeps_checked++;
          $display("[tb] sweep %0d matched all 256 bins", sweeps_checked);
        end
      end
    end
  end

  // Check the spacing of results
  logic res_valid_delayed = 1'b0;

  always @(posedge clk) begin
    res_valid_delayed <= res_valid;
    if (res_valid && res_valid_delayed) begin
      $error("results in consecutive cycles");
      errors++;
    end
  end

  // Measure the sweep against 32G + W + 4
  int first_read_cycle = -1;
  int reads = 0;
  int writes_during = 0;
  int cycle = 0;
  int expected_sweep = 0;
  int sync_delay = 0;
  int sync_countdown = -1;

  always @(posedge clk) begin
    cycle++;
    if (bank_men && bank_ren) begin
      if (reads == 0) begin
        first_read_cycle = cycle;
        writes_during = 0;
      end
      reads++;
      if (reads == 32 * GROUPS) begin
        expected_sweep = 32 * GROUPS + writes_during + LATENCY;
        if (cycle - first_read_cycle + 1 != 32 * GROUPS + writes_during) begin
          $error("sweep took %0d slots for %0d reads and %0d writes", cycle - first_read_cycle + 1, reads, writes_during);
          errors++;
        end
        reads = 0;
      end
    end
    if (bank_men && bank_wen && reads != 0) begin
      writes_during++;
    end
    if (stat_short) shorts++;
    if (stat_long) longs++;
    if (stat_swept) swepts++;
  end

  logic acc_done_delayed = 1'b0;
  logic sync_delayed = 1'b0;

  always @(posedge clk) begin
    acc_done_delayed <= acc_done;
    sync_delayed <= sync_valid;
    if (acc_done) begin
      sync_delay = 3 + random_below(150);
      sync_countdown = sync_delay - 1;
    end else if (sync_countdown > 0) begin
      sync_countdown--;
    end
    sync_valid <= (sync_countdown == 0) && !acc_done;
    if (sync_countdown == 0 && !acc_done) begin
      sync_countdown = -1;
    end
    if (acc_done_delayed) begin
      if (int'(sweep_cycles_last) != expected_sweep) begin
        $error("SWEEP_CYCLES %0d, expected %0d", sweep_cycles_last, expected_sweep);
        errors++;
      end else begin
        $display("[tb] SWEEP_CYCLES %0d = 32*%0d + %0d + %0d", sweep_cycles_last, GROUPS, expected_sweep - 32 * GROUPS - LATENCY, LATENCY);
      end
    end
    if (sync_delayed) begin
      if (int'(update_cycles_last) != sync_delay) begin
        $error("UPDATE_CYCLES %0d, expected %0d", update_cycles_last, sync_delay);
        errors++;
      end
    end
  end

  // Stimulus
  initial begin
    logic [15:0] data;
    logic        refused;
    int          timeout;

    rng = SEED;
    $display("[tb] LAGS %0d, repeater %0d, seed %0d", LAGS, REPEAT_BROADCAST, SEED);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Load every code word
    $display("[tb] loading the code store");
    for (int address = 0; address < 256; address++) begin
      code_mem[address] = 16'(random_below(65536));
      code_access(1'b1, 8'(address), code_mem[address], data, refused);
      if (refused) begin
        $error("write to %02x refused while idle", address);
        errors++;
      end
    end
    for (int index = 0; index < 32; index++) begin
      code_mem[{3'b011, 5'(index)}] = 16'hffff;
      code_access(1'b1, {3'b011, 5'(index)}, 16'hffff, data, refused);
    end
    for (int check = 0; check < 8; check++) begin
      int address;
      address = random_below(256);
      code_access(1'b0, 8'(address), 16'd0, data, refused);
      if (data != code_mem[address]) begin
        $error("read of %02x gave %04x, expected %04x", address, data, code_mem[address]);
        errors++;
      end
    end

    // Samples before the first strobe are dropped
    send_samples(40, 1'b0, 2'd0, 1'b0, 25'd0, 0, 1'b0);

    // Back-to-back periods with random codes and delays
    period(2'd1, 1'b0, {9'd0, 16'h1234}, 0, 0);
    period(2'd2, 1'b1, {9'd300, 16'h0001}, 1, 30);
    period(2'd3, 1'b1, {9'd511, 16'hffff}, 0, 0);

    // A short period, then a period in the same page
    $display("[tb] short period");
    strobe(1'b1, 2'd0, 1'b1);
    send_samples(200, 1'b0, 2'd0, 1'b0, {9'd17, 16'd0}, 0, 1'b0);
    period(2'd0, 1'b1, {9'd77, 16'd0}, 0, 0);

    // Code access during a sweep, both periods in page 1
    fork
      period(2'd1, 1'b1, {9'd5, 16'd0}, 1, 0);
      begin
        repeat (20) @(posedge clk);
        if (!sweep_issuing || page_busy != 2'b10) begin
          $error("expected a sweep of page 1, busy %b", page_busy);
          errors++;
        end
        code_access(1'b1, 8'h85, 16'h0bad, data, refused);
        if (!refused) begin
          $error("write to a busy page was not refused");
          errors++;
        end
        code_access(1'b1, 8'h05, 16'h1111, data, refused);
        if (refused) begin
          $error("write to an idle page was refused");
          errors++;
        end
        code_mem[8'h05] = 16'h1111;
        code_access(1'b0, 8'h85, 16'h0, data, refused);
        if (data != code_mem[8'h85]) begin
          $error("read during a sweep gave %04x, expected %04x", data, code_mem[8'h85]);
          errors++;
        end
      end
    join

    // Extreme sums, then capture off
    period(2'd3, 1'b0, {9'd100, 16'd0}, 2, 0);
    strobe(1'b0, 2'd0, 1'b0);
    send_samples(30, 1'b0, 2'd0, 1'b0, 25'd0, 0, 1'b0);

    timeout = 0;
    while ((expected.size() != 0 || sync_countdown >= 0) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);

    if (expected.size() != 0) begin
      $error("%0d swept periods gave no results", expected.size());
      errors++;
    end
    if (sweeps_checked != 6 || swepts != 6) begin
      $error("%0d sweeps checked, %0d counted, expected 6", sweeps_checked, swepts);
      errors++;
    end
    if (shorts != 1 || longs != 1) begin
      $error("short %0d and long %0d, expected 1 and 1", shorts, longs);
      errors++;
    end
    if (page_idle != 2'b11) begin
      $error("page_idle %b at the end", page_idle);
      errors++;
    end
    $display("[tb] %0d results checked, SWEEP_CYCLES max %0d, UPDATE_CYCLES max %0d", results_seen, sweep_cycles_max, update_cycles_max);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
