// Hoist-SYNC directed top-level run: a ring write of LOOP.miss_limit that the core performs
// in the estimator's commit (deciding) cycle of a period.
//
// Specification, Drift estimator: "The miss limit is read in the cycle in which the estimator
// commits the period, the cycle before its sync word is valid, so a write performed before
// that cycle applies to the period's decision and a later one to the next period's."
// Interface, Where requests meet: a write in the deciding cycle leaves the decision to the old
// limit; the new one applies from the next period's decision.
//
// Scenario (code 0 of page 0, a pseudo-random code, a signal whose peak lies at bin 100):
//
//   period 0  signal  acquisition at bin 100         lock 0 track 1 misses 0
//   period 1  signal  update at bin 100              lock 1 track 1 misses 0
//   period 2  zeros   first miss                     lock 0 track 1 misses 1
//   period 3  zeros   second miss; LOOP.miss_limit   lock 0 track 1 misses 2   (old limit 4)
//                     4 -> 2 written in its commit
//                     cycle
//   period 4  zeros   third miss                     lock 0 track 0 misses 3   (new limit 2)
//
// With the new limit in period 3's decision, period 3 would end tracking (2 >= 2). Without the
// new limit in period 4's decision, period 4 would keep it (3 < 4). Each sync word and STATUS
// after periods 2, 3 and 4 are checked, and LOOP is read back.
//
// The commit cycle is found from the outputs, as the specification defines it: the cycle
// before sync_valid. The commit edge of a period lies a fixed number of edges after its strobe
// (the sweep and the update run on fixed schedules for a fixed input timing), which periods 0
// and 2 measure; period 2 must agree with period 0 before the write is sent. The ring latency
// from the update edge of ring_clk to the cycle in which the core performs a write is measured
// once, with a LOOP write of the reset value. Hierarchical references into the design are
// used only for these alignments and for the landing check: the LOOP write (u_regs.write_loop)
// must be high in the same cycle as the estimator's commit (u_estimator.at_commit) of period 3.
//
// Plusargs: +write_shift=N moves the write N cycles from the commit cycle (default 0). The checks
// still expect a write in the commit cycle, so a moved write must fail them: one cycle before, the
// new limit decides period 3 and the write misses the commit cycle; one cycle after, the outputs
// are those of a write in the commit cycle (the specification makes them so) and only the landing
// check fails. With +follow_shift the checks follow the specification for the moved write
// instead: a write before the commit cycle decides period 3 with the new limit, and the landing
// check expects the write N cycles from the commit cycle.

`timescale 1ns / 1ps

module hoist_sync_loop_tb;

  // Clocks: ring_clk as the top-level testbench runs it, offset so that no edge meets one of clk
  localparam real CLK_PERIOD = 7.5;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 5.6287;
  localparam real RESET_LENGTH = 200.0;
  localparam int FRAME_BITS = 41;
  localparam int UPDATE_WAIT = 4;

  // Registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_LOOP = 8'h04;
  localparam logic [7:0] ADDR_CODE_PTR = 8'h10;
  localparam logic [7:0] ADDR_CODE_DATA = 8'h11;
  // Release 1.3 brought the miss limit of 0, so any later revision byte serves
  localparam logic [23:0] ID_BASE = 24'h48_5301;
  localparam logic [7:0]  FIRST_REVISION = 8'h03;
  localparam logic [31:0] CTRL_RUN = 32'h0000_0003;      // capture and estimator on, code 0, N = 1
  localparam logic [31:0] LOOP_RESET = 32'h0000_04FB;    // kp 11, ki 15, miss limit 4
  localparam logic [31:0] LOOP_NEW = 32'h0000_02FB;      // kp 11, ki 15, miss limit 2
  localparam int OLD_LIMIT = 4;
  localparam int NEW_LIMIT = 2;

  // Response fields
  localparam int RESP_DONE = 40;
  localparam int RESP_TAKEN = 39;
  localparam int RESP_REFUSED = 38;
  localparam int RESP_CORE_RESET = 37;

  // Periods: 512 samples, one every third cycle from the strobe, then a gap
  localparam int PERIODS = 5;
  localparam int PERIOD_CYCLES = 3 * 512;
  localparam int GAP = 164;
  localparam int PEAK_BIN = 100;
  localparam int AMPLITUDE = 200;                        // gives yi = +-50 after the front end
  localparam int TARGET = 3;                             // the period whose commit takes the write
  localparam int SHIFT_BEFORE = 2;                       // the strobe that absorbs the alignment

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        period_strobe = 1'b0;
  logic        prof_ready = 1'b1;
  wire         prof_valid;
  wire  [7:0]  prof_bin;
  wire  [47:0] prof_data;
  wire         sync_valid;
  wire  [63:0] sync_word;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire         ring_so;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  hoist_sync dut (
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

  // Run state
  int write_shift = 0;
  bit follow_shift = 1'b0;
  bit new_at_target = 1'b0;
  int passed = 0;
  int failed = 0;
  int clk_edges = 0;
  int ring_edges_released = 0;

  // Code and periods
  bit   chip [512];
  int   period_start [PERIODS];
  bit   period_signal [PERIODS];
  int   periods_set = 0;

  // What the outputs and the design did, by clk edge. The edge of a cycle is the rising clk edge
  // that ends it; the commit edge of a period is the edge that loads its sync word.
  int          sync_count = 0;
  int          sync_edge [16];
  logic [63:0] sync_seen [16];
  int          commit_count = 0;
  int          commit_edge [16];
  int          loop_write_count = 0;
  int          loop_write_edge [8];
  bit          loop_write_at_commit [8];
  logic [31:0] loop_write_data [8];
  int          profile_words = 0;
  bit          sync_previous = 1'b0;

  // Reporting

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  task automatic progress(input string message);
    $display("[%s] loop-commit: %s", now_text(), message);
  endtask

  task automatic check(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("[%s] loop-commit: ok    %s", now_text(), message);
    end else begin
      failed++;
      $display("[%s] loop-commit: FAIL  %s", now_text(), message);
      $error("%s", message);
    end
  endtask

  task automatic bench_error(input string message);
    $display("[%s] loop-commit: bench error: %s", now_text(), message);
    $display("LOOP FAIL (bench error)");
    $fatal(1, "%s", message);
  endtask

  // Clocks

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge clk) clk_edges++;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_edges_released <= 0;
    else if (ring_edges_released < 1000) ring_edges_released <= ring_edges_released + 1;
  end

  // Rising clk edge n lies at (n - 0.5) clk periods
  function automatic real edge_time(input int number);
    return (real'(number) - 0.5) * CLK_PERIOD;
  endfunction

  // The first clk edge after a moment
  function automatic int edge_after(input real moment);
    return int'($floor(moment / CLK_PERIOD + 0.5)) + 1;
  endfunction

  // The rising ring_clk edge whose next clk edge is the given one, or -1
  function automatic real ring_edge_before(input int number);
    int index;
    real moment;
    index = int'($ceil((edge_time(number - 1) - RING_PHASE) / RING_PERIOD));
    moment = RING_PHASE + RING_PERIOD * real'(index);
    return (moment > edge_time(number - 1) && moment < edge_time(number)) ? moment : -1.0;
  endfunction

  // Code: 512 chips from a 16-bit LFSR; chip bit 0 is +1 and 1 is -1

  task automatic make_code();
    logic [15:0] lfsr;
    lfsr = 16'hACE1;
    for (int index = 0; index < 512; index++) begin
      chip[index] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endtask

  function automatic logic [15:0] code_word(input int index);
    for (int bit_index = 0; bit_index < 16; bit_index++) code_word[bit_index] = chip[16 * index + bit_index];
  endfunction

  // The lag sums of a signal period follow the code's circular autocorrelation, shifted to the
  // peak bin. The bench relies on a unique peak there and on equal sums at the bins beside it.
  task automatic check_code();
    int sum;
    int peak;
    int second;
    int side [2];
    peak = 0;
    second = 0;
    for (int lag = -1; lag < 256; lag++) begin
      sum = 0;
      for (int n = 0; n < 512; n++) begin
        sum += (chip[n] == chip[(n + 512 + lag) % 512]) ? 1 : -1;
      end
      if (lag == 0) peak = sum;
      else if (lag == -1) side[0] = sum;
      else if (lag == 1) side[1] = sum;
      if (lag != 0 && (sum > second || -sum > second)) second = sum < 0 ? -sum : sum;
    end
    if (peak != 512 || second * 4 > peak || side[0] != side[1]) begin
      bench_error($sformatf("code unfit: peak %0d, largest side lobe %0d, beside the peak %0d and %0d",
                            peak, second, side[0], side[1]));
    end
    progress($sformatf("code: peak 512, largest side lobe %0d, %0d at both bins beside the peak", second,
                       side[0]));
  endtask

  // Drive: the falling clk edge sets what the next rising edge samples

  always @(negedge clk) begin
    int edge_next;
    int offset;
    int sample;
    bit valid;
    bit strobe;
    logic [9:0] value;
    edge_next = clk_edges + 1;
    valid = 1'b0;
    strobe = 1'b0;
    value = '0;
    for (int period = 0; period < periods_set; period++) begin
      offset = edge_next - period_start[period];
      if (offset >= 0 && offset < PERIOD_CYCLES && offset % 3 == 0) begin
        sample = offset / 3;
        valid = 1'b1;
        strobe = sample == 0;
        if (period_signal[period]) begin
          value = chip[(sample - PEAK_BIN + 512) % 512] ? 10'(-AMPLITUDE) : 10'(AMPLITUDE);
        end
      end
    end
    smp_valid = valid;
    period_strobe = strobe;
    smp_i = value;
    smp_q = '0;
  end

  // Watch the outputs and, for alignment and the landing check only, the commit and the write

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown({sync_valid, prof_valid})) begin
        check(1'b0, $sformatf("unknown output: sync_valid %b prof_valid %b", sync_valid, prof_valid));
      end
      if (sync_valid === 1'b1) begin
        if (sync_previous) check(1'b0, "sync_valid high for more than one cycle");
        if (sync_count < 16) begin
          sync_edge[sync_count] = clk_edges;
          sync_seen[sync_count] = sync_word;
        end
        sync_count++;
      end
      sync_previous = sync_valid === 1'b1;
      if (prof_valid === 1'b1) profile_words++;
      if (dut.u_estimator.at_commit === 1'b1 && commit_count < 16) begin
        commit_edge[commit_count] = clk_edges + 1;
        commit_count++;
      end
      if (dut.u_regs.write_loop === 1'b1 && loop_write_count < 8) begin
        loop_write_edge[loop_write_count] = clk_edges + 1;
        loop_write_at_commit[loop_write_count] = dut.u_estimator.at_commit === 1'b1;
        loop_write_data[loop_write_count] = dut.u_regs.cmd_wdata;
        loop_write_count++;
      end
    end
  end

  // Watchdog
  initial begin
    #(600_000.0);
    bench_error("watchdog: still running after 600 us");
  end

  // Ring steps, each from one falling edge of ring_clk to the next

  task automatic ring_step(input bit shift, input bit serial, input bit update, output logic sampled);
    @(negedge ring_clk);
    sampled = ring_so;
    if ((shift || update) && (ring_edges_released < 2 || ring_rst_n !== 1'b1)) begin
      bench_error("ring driven before its reset release has acted");
    end
    ring_shift = shift;
    ring_si = serial;
    ring_update = update;
  endtask

  task automatic ring_idle(input int cycles);
    logic unused;
    for (int index = 0; index < cycles; index++) ring_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic ring_shift_frame(input logic [40:0] frame, output logic [40:0] response);
    logic sampled;
    for (int index = FRAME_BITS - 1; index >= 0; index--) begin
      ring_step(1'b1, frame[index], 1'b0, sampled);
      response[index] = sampled;
    end
  endtask

  function automatic logic [40:0] frame_of(input bit write, input logic [7:0] address, input logic [31:0] data);
    return {write, address, data};
  endfunction

  function automatic string command_text(input logic [40:0] frame);
    if (frame[40]) return $sformatf("write 0x%02h = %h", frame[39:32], frame[31:0]);
    return $sformatf("read 0x%02h", frame[39:32]);
  endfunction

  function automatic bit response_ok(input logic [40:0] response);
    return !$isunknown(response) && response[RESP_TAKEN] && response[RESP_DONE] && !response[RESP_REFUSED] &&
           !response[RESP_CORE_RESET];
  endfunction

  // Run commands back to back, each response read while the next frame shifts in. Returns the
  // response to the last command.
  task automatic ring_run(input logic [40:0] frames [$], output logic [40:0] last_response);
    logic [40:0] response;
    logic unused;
    for (int index = 0; index <= frames.size(); index++) begin
      ring_shift_frame(index < frames.size() ? frames[index] : '0, response);
      if (index > 0 && !response_ok(response)) begin
        bench_error($sformatf("ring command %s: response %b", command_text(frames[index - 1]), response));
      end
      if (index < frames.size()) begin
        ring_step(1'b0, 1'b0, 1'b1, unused);
        ring_idle(UPDATE_WAIT);
      end else begin
        ring_idle(1);
      end
    end
    last_response = response;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [40:0] frames [$];
    logic [40:0] response;
    frames.push_back(frame_of(1'b0, address, '0));
    ring_run(frames, response);
    data = response[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [40:0] frames [$];
    logic [40:0] response;
    frames.push_back(frame_of(1'b1, address, data));
    ring_run(frames, response);
  endtask

  // Shift a write so that the rising ring_clk edge at update_time takes its update, then read
  // its response with an empty frame
  task automatic ring_write_at(input real update_time, input logic [7:0] address, input logic [31:0] data,
                               output logic [40:0] response);
    logic unused;
    real first_step;
    first_step = update_time - RING_PERIOD / 2.0 - real'(FRAME_BITS) * RING_PERIOD;
    if (first_step - 1.0 <= $realtime) begin
      bench_error($sformatf("the frame for the update at %0.4f ns would have to start in the past", update_time));
    end
    #(first_step - 1.0 - $realtime);
    ring_shift_frame(frame_of(1'b1, address, data), response);
    ring_step(1'b0, 1'b0, 1'b1, unused);
    if ($realtime < update_time - RING_PERIOD / 2.0 - 0.01 || $realtime > update_time - RING_PERIOD / 2.0 + 0.01) begin
      bench_error($sformatf("update driven at %0.4f ns, not half a ring period before %0.4f ns", $realtime,
                            update_time));
    end
    ring_idle(UPDATE_WAIT);
    ring_shift_frame('0, response);
    ring_idle(1);
  endtask

  // Sync word and STATUS checks

  task automatic check_sync(input int period, input bit lock, input bit track, input int bin, input int misses,
                            input string why);
    logic [63:0] word;
    word = sync_seen[period];
    check(word[63] == lock && word[62] == track && int'(word[61:54]) == bin && int'(word[29:25]) == misses &&
          int'(word[37:30]) == period,
          $sformatf("period %0d sync word %h: lock %0d track %0d bin %0d seq %0d misses %0d (expected lock %0d track %0d bin %0d seq %0d misses %0d: %s)",
                    period, word, word[63], word[62], word[61:54], word[37:30], word[29:25], lock, track, bin,
                    period, misses, why));
  endtask

  task automatic check_status(input string when, input bit track, input int bin, input int misses);
    logic [31:0] status;
    ring_read(ADDR_STATUS, status);
    check(status[2] == track && status[3] == 1'b0 && int'(status[12:8]) == misses && int'(status[23:16]) == bin,
          $sformatf("STATUS %h %s: tracking %0d lock %0d misses %0d bin %0d (expected tracking %0d lock 0 misses %0d bin %0d)",
                    status, when, status[2], status[3], status[12:8], status[23:16], track, misses, bin));
  endtask

  task automatic wait_sync(input int period);
    wait (sync_count > period);
    @(posedge clk);
  endtask

  // Main

  initial begin
    logic [31:0] data;
    logic [31:0] id_value;
    logic [40:0] frames [$];
    logic [40:0] response;
    real update_time;
    int latency;
    int first_edge;
    int offset;
    int offset_check;
    int shift;
    int target_edge;
    int predicted_commit;
    int lead;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("write_shift=%d", write_shift));
    follow_shift = $test$plusargs("follow_shift");
    new_at_target = follow_shift && write_shift < 0;
    progress($sformatf("clk %0.1f ns, ring_clk %0.1f ns, LOOP.miss_limit %0d -> %0d written %0s%0s", CLK_PERIOD,
                       RING_PERIOD, OLD_LIMIT, NEW_LIMIT,
                       write_shift == 0 ? "in the commit cycle of period 3" :
                       $sformatf("%0d cycle(s) %0s the commit cycle of period 3", write_shift < 0 ? -write_shift :
                                 write_shift, write_shift < 0 ? "before" : "after"),
                       follow_shift ? ", checks following the specification for that cycle" : ""));
    make_code();
    check_code();

    // Both resets, twice, as the top-level testbench does: the second pulse ends inside a
    // falling clk edge so that clock-gated flops see it
    #1.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(3.0 * RING_PERIOD + 1.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (ring_edges_released < 2) @(posedge ring_clk);
    #1.0;
    progress("resets released");

    ring_read(ADDR_ID, data);
    if (data[31:8] !== ID_BASE || data[7:0] < FIRST_REVISION)
      bench_error($sformatf("ID reads %h: not release 1.3 or later", data));
    id_value = data;
    ring_read(ADDR_LOOP, data);
    if (data !== LOOP_RESET) bench_error($sformatf("LOOP reads %h after reset, not %h", data, LOOP_RESET));
    progress($sformatf("ID %h, LOOP %h (miss limit %0d)", id_value, data, OLD_LIMIT));

    // Ring latency: a LOOP write of the reset value, taken at a known ring_clk edge
    update_time = RING_PHASE + RING_PERIOD * real'(int'($ceil(($realtime + 2500.0 - RING_PHASE) / RING_PERIOD)));
    ring_write_at(update_time, ADDR_LOOP, LOOP_RESET, response);
    if (!response_ok(response)) bench_error($sformatf("timed LOOP write of the reset value: response %b", response));
    first_edge = edge_after(update_time);
    if (loop_write_count != 1) bench_error($sformatf("%0d LOOP writes seen for one command", loop_write_count));
    latency = loop_write_edge[0] - first_edge + 1;
    progress($sformatf("ring update at %0.4f ns, next clk edge %0d; the core performs the LOOP write in the cycle of edge %0d: the write lands at the %0dth clk edge after the update",
                       update_time, first_edge, loop_write_edge[0], latency));
    if (latency < 3 || latency > 6) bench_error($sformatf("ring latency %0d edges, expected 3 to 6", latency));

    // Code 0 of page 0, capture and estimator on
    frames.delete();
    frames.push_back(frame_of(1'b1, ADDR_CODE_PTR, 32'd0));
    for (int index = 0; index < 32; index++) frames.push_back(frame_of(1'b1, ADDR_CODE_DATA, 32'(code_word(index))));
    frames.push_back(frame_of(1'b1, ADDR_CTRL, CTRL_RUN));
    frames.push_back(frame_of(1'b0, ADDR_CTRL, '0));
    ring_run(frames, response);
    if (response[31:0] !== CTRL_RUN) bench_error($sformatf("CTRL reads %h, not %h", response[31:0], CTRL_RUN));
    progress($sformatf("code 0 loaded (32 words), CTRL %h: capture and estimator on, one period per integration",
                       CTRL_RUN));

    // Periods 0 and 1 now; the later starts wait for the commit offset that period 0 shows
    period_signal = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    period_start[0] = clk_edges + 20;
    period_start[1] = period_start[0] + PERIOD_CYCLES + GAP;
    periods_set = 2;
    progress($sformatf("period 0 starts at edge %0d: signal, peak at bin %0d", period_start[0], PEAK_BIN));

    // Period 0: acquisition. Its commit edge is the edge that loads its sync word.
    wait_sync(0);
    offset = sync_edge[0] - period_start[0];
    progress($sformatf("period 0: sync word loaded at edge %0d, %0d edges after its strobe; commit cycle ends at that edge",
                       sync_edge[0], offset));
    check_sync(0, 1'b0, 1'b1, PEAK_BIN, 0, "acquisition at the peak");

    // Place the write: delay the strobe of period 2 by up to 19 cycles until a ring_clk edge
    // lands the write in the commit cycle of period 3 (plus the chosen shift). Periods 2 to 4
    // keep period 0's spacing, so their sweeps see the same row writes and commit at its offset.
    for (shift = 0; shift < 20; shift++) begin
      predicted_commit = period_start[1] + (PERIOD_CYCLES + GAP) * (TARGET - 1) + shift + offset;
      target_edge = predicted_commit + write_shift;
      update_time = ring_edge_before(target_edge - latency + 1);
      if (update_time > 0.0) break;
    end
    if (shift == 20) bench_error("no ring_clk edge fits the commit cycle");
    lead = period_start[1] + PERIOD_CYCLES + GAP + shift - clk_edges;
    if (lead < 3) bench_error($sformatf("period 2 would start %0d edges too late", 3 - lead));
    period_start[2] = period_start[1] + PERIOD_CYCLES + GAP + shift;
    period_start[3] = period_start[2] + PERIOD_CYCLES + GAP;
    period_start[4] = period_start[3] + PERIOD_CYCLES + GAP;
    periods_set = PERIODS;
    progress($sformatf("periods 2, 3, 4 start at edges %0d, %0d, %0d (period 2 delayed %0d cycles); period 3 should commit at edge %0d",
                       period_start[2], period_start[3], period_start[4], shift, predicted_commit));
    progress($sformatf("LOOP write %h to be taken by the ring_clk edge at %0.4f ns and performed in the cycle of edge %0d",
                       LOOP_NEW, update_time, target_edge));

    // Period 1: an update at the tracked bin
    wait_sync(1);
    check_sync(1, 1'b1, 1'b1, PEAK_BIN, 0, "update at the tracked bin");

    // Period 2: first miss; its commit offset must equal period 0's, as the write's timing assumes
    wait_sync(2);
    offset_check = sync_edge[2] - period_start[2];
    if (offset_check != offset) begin
      bench_error($sformatf("period 2 commits %0d edges after its strobe, period 0 %0d: the schedule is not fixed",
                            offset_check, offset));
    end
    progress($sformatf("period 2: commit %0d edges after its strobe, as period 0", offset_check));
    check_sync(2, 1'b0, 1'b1, PEAK_BIN, 1, "first miss, limit 4");
    check(sync_seen[2][24:0] == sync_seen[1][24:0], $sformatf("period 2 delay word %h held from period 1",
                                                              sync_seen[2][24:0]));
    check_status("after period 2", 1'b1, PEAK_BIN, 1);

    // The timed write
    ring_write_at(update_time, ADDR_LOOP, LOOP_NEW, response);
    check(response_ok(response), $sformatf("timed LOOP write %h: response taken %b done %b refused %b", LOOP_NEW,
                                           response[RESP_TAKEN], response[RESP_DONE], response[RESP_REFUSED]));

    // Period 3: the second miss, decided with the old limit
    wait_sync(3);
    progress($sformatf("period 3: sync word loaded at edge %0d (predicted %0d)", sync_edge[3], predicted_commit));
    if (!new_at_target) begin
      check_sync(3, 1'b0, 1'b1, PEAK_BIN, 2,
                 $sformatf("second miss decided with the old limit %0d, so tracking holds", OLD_LIMIT));
      check_status("after period 3", 1'b1, PEAK_BIN, 2);
    end else begin
      check_sync(3, 1'b0, 1'b0, 0, 2,
                 $sformatf("second miss decided with the new limit %0d written before the commit cycle, so tracking ends",
                           NEW_LIMIT));
      check_status("after period 3", 1'b0, 0, 2);
    end
    ring_read(ADDR_LOOP, data);
    check(data == LOOP_NEW, $sformatf("LOOP reads %h after the write (expected %h)", data, LOOP_NEW));

    // Period 4: the third miss, decided with the new limit
    wait_sync(4);
    if (!new_at_target) begin
      check_sync(4, 1'b0, 1'b0, 0, 3,
                 $sformatf("third miss decided with the new limit %0d, so tracking ends; bin is the peak of zeros",
                           NEW_LIMIT));
      check_status("after period 4", 1'b0, 0, 3);
    end else begin
      check_sync(4, 1'b0, 1'b0, 0, 2, "acquisition on zeros, the miss count kept");
      check_status("after period 4", 1'b0, 0, 2);
    end

    // Did the write land in the commit cycle?
    check(loop_write_count == 2, $sformatf("%0d LOOP writes performed (expected 2: the latency probe and the timed write)",
                                           loop_write_count));
    check(loop_write_data[1][12:8] == 5'(NEW_LIMIT), $sformatf("timed LOOP write carries miss limit %0d",
                                                           loop_write_data[1][12:8]));
    check(commit_count == PERIODS, $sformatf("%0d estimator commits for %0d periods", commit_count, PERIODS));
    for (int period = 0; period < PERIODS && period < commit_count; period++) begin
      if (commit_edge[period] != sync_edge[period]) begin
        check(1'b0, $sformatf("period %0d: estimator commit at edge %0d, sync word loaded at edge %0d",
                              period, commit_edge[period], sync_edge[period]));
      end
    end
    if (!follow_shift || write_shift == 0) begin
      check(loop_write_edge[1] == sync_edge[TARGET] && loop_write_at_commit[1],
            $sformatf("write landed in the commit cycle: LOOP write in the cycle of edge %0d, period 3 commit in the cycle of edge %0d, at_commit %0d in the write's cycle",
                      loop_write_edge[1], sync_edge[TARGET], loop_write_at_commit[1]));
    end else begin
      check(loop_write_edge[1] == sync_edge[TARGET] + write_shift && !loop_write_at_commit[1],
            $sformatf("write landed %0d cycle(s) from the commit cycle: LOOP write in the cycle of edge %0d, period 3 commit in the cycle of edge %0d",
                      write_shift, loop_write_edge[1], sync_edge[TARGET]));
    end
    progress($sformatf("%0d profile words read out, %0d sync words", profile_words, sync_count));
    check(sync_count == PERIODS, $sformatf("%0d sync words for %0d periods", sync_count, PERIODS));

    $display("loop-commit: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("LOOP PASS");
    end else begin
      $display("LOOP FAIL");
    end
    $finish;
  end

endmodule
