// Unknown-output testbench

`timescale 1ns / 1ps

module hoist_sync_xcheck_tb;

  localparam real CLK_PERIOD = 7.5;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 5.6287;
  localparam real RESET_LENGTH = 250.0;
  localparam int FRAME_BITS = 41;
  localparam int UPDATE_WAIT = 6;
  localparam int PEAK_BIN = 5;
  localparam int AMPLITUDE = 200;
  localparam int PERIODS = 3;
  localparam int SYNC_WORDS = 2;
  localparam int MAX_ERRORS = 10;
  localparam real WATCHDOG_NS = 400000.0;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CODE_PTR = 8'h10;
  localparam logic [7:0] ADDR_CODE_DATA = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'h4853_0100;

  // CTRL: capture and estimator on, code 0 on page 0, one period an integration
  localparam logic [31:0] CTRL_RUN = 32'h0000_0003;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        ring_rst_n = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire         ring_so;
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int profile_words = 0;
  int profile_unknown_data = 0;
  int sync_words = 0;
  bit checking = 1'b0;
  bit sync_seen = 1'b0;
  logic [511:0] chips;

  task automatic fail(input string message);
    errors++;
    $display("XCHECK FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    $display("profile words %0d, with unknown data %0d, sync words %0d", profile_words, profile_unknown_data,
             sync_words);
    if (errors == 0 && profile_words >= 256 && sync_words >= SYNC_WORDS) begin
      $display("XCHECK PASS profile_words=%0d sync_words=%0d", profile_words, sync_words);
    end else begin
      if (errors == 0) $display("XCHECK FAIL: the run ended before %0d sync words and a profile read-out", SYNC_WORDS);
      $display("XCHECK FAIL errors=%0d profile_words=%0d sync_words=%0d", errors, profile_words, sync_words);
      $error("unknown outputs or too short a run");
    end
    $finish;
  endtask

  // Clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end

  // Core outputs, checked at each falling edge of clk from the start of reset
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({prof_valid, sync_valid, scan_out})) begin
        fail($sformatf("unknown control output: prof_valid %b sync_valid %b scan_out %b", prof_valid, sync_valid,
                       scan_out));
      end
      if (prof_valid === 1'b1) begin
        if ($isunknown(prof_bin)) fail($sformatf("unknown prof_bin %b with prof_valid", prof_bin));
        if ($isunknown(prof_data)) profile_unknown_data++;
        if (prof_ready) profile_words++;
      end
      if (sync_valid === 1'b1) begin
        sync_seen = 1'b1;
        sync_words++;
        $display("sync word %0d at %0.1f ns: %h", sync_words, $realtime, sync_word);
      end
      if (sync_seen && $isunknown(sync_word)) fail($sformatf("unknown sync_word %h", sync_word));
    end
  end

  // Ring output
  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_so)) fail("unknown ring_so");
  end

  // Ring frames, each bit from one falling edge of ring_clk to the next
  task automatic ring_frame(input logic [40:0] frame, output logic [40:0] response);
    for (int index = FRAME_BITS - 1; index >= 0; index--) begin
      @(negedge ring_clk);
      response[index] = ring_so;
      ring_shift = 1'b1;
      ring_si = frame[index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (UPDATE_WAIT) @(negedge ring_clk);
  endtask

  // Send a command and read the response of the one before it
  logic [40:0] last_frame = '0;
  bit frame_pending = 1'b0;

  task automatic ring_command(input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [40:0] frame;
    logic [40:0] response;
    frame = {write, address, data};
    ring_frame(frame, response);
    if (frame_pending && (response[40] !== 1'b1 || response[39] !== 1'b1)) begin
      fail($sformatf("ring response %h to frame %h: not taken or not done", response, last_frame));
    end
    if (frame_pending && last_frame[40] == 1'b0 && last_frame[39:32] == ADDR_ID && response[31:0] !== ID_VALUE) begin
      fail($sformatf("ID reads %h", response[31:0]));
    end
    last_frame = frame;
    frame_pending = 1'b1;
  endtask

  // Samples of one period: the code, delayed by the peak bin
  task automatic play_period();
    int sample;
    int cycle;
    sample = 0;
    cycle = 0;
    @(negedge clk);
    period_strobe = 1'b1;
    while (sample < 512) begin
      if (cycle % 8 == 0 || cycle % 8 == 3 || cycle % 8 == 6) begin
        smp_valid = 1'b1;
        smp_i = chips[(sample - PEAK_BIN + 512) % 512] ? -10'(AMPLITUDE) : 10'(AMPLITUDE);
        smp_q = chips[(sample - PEAK_BIN + 512) % 512] ? 10'(AMPLITUDE / 2) : -10'(AMPLITUDE / 2);
        sample++;
      end else begin
        smp_valid = 1'b0;
      end
      @(negedge clk);
      period_strobe = 1'b0;
      cycle++;
    end
    smp_valid = 1'b0;
  endtask

  initial begin
    logic [31:0] state;

    // Draw the code
    state = 32'h1;
    for (int chip = 0; chip < 512; chip++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      chips[chip] = state[0];
    end

    // Reset both domains, then release the core and the ring
    #1.0;
    checking = 1'b1;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    $display("reset released at %0.1f ns", $realtime);

    // Load code 0 of page 0 and start capture
    ring_command(1'b0, ADDR_ID, '0);
    ring_command(1'b1, ADDR_CODE_PTR, 32'd0);
    for (int word = 0; word < 32; word++) begin
      ring_command(1'b1, ADDR_CODE_DATA, {16'd0, chips[16*word +: 16]});
    end
    ring_command(1'b1, ADDR_CTRL, CTRL_RUN);
    ring_command(1'b0, ADDR_ID, '0);
    $display("code loaded and capture enabled at %0.1f ns", $realtime);

    // Play the periods and one more strobe to close the last
    for (int period = 0; period < PERIODS; period++) begin
      play_period();
      $display("period %0d played at %0.1f ns", period, $realtime);
    end
    @(negedge clk);
    period_strobe = 1'b1;
    @(negedge clk);
    period_strobe = 1'b0;

    // Wait for the last sync word and read-out
    while (sync_words < PERIODS) begin
      @(negedge clk);
    end
    repeat (600) @(negedge clk);
    finish_run();
  end

endmodule
