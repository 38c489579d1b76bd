// Hoist-SYNC top-level testbench

`timescale 1ns / 1ps

module hoist_sync_tb;

  // Case memories
  localparam int DRIVE_DEPTH = 1 << 20;
  localparam int RING_DEPTH = 1 << 12;
  localparam int PROF_DEPTH = 1 << 16;
  localparam int SYNC_DEPTH = 1 << 12;

  // Ring timing
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 5.6287;
  localparam real RESET_LENGTH = 200.0;
  localparam int FRAME_BITS = 41;
  localparam int UPDATE_WAIT = 4;
  localparam int POLL_LIMIT = 1000;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_LOOP = 8'h04;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h0C;
  localparam logic [7:0] ADDR_SWEEP_CYCLES = 8'h0D;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h0F;
  localparam logic [7:0] ADDR_CODE_PTR = 8'h10;
  localparam logic [7:0] ADDR_CODE_DATA = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'h4853_0100;

  // Response fields
  localparam int RESP_DONE = 40;
  localparam int RESP_TAKEN = 39;
  localparam int RESP_REFUSED = 38;
  localparam int RESP_CORE_RESET = 37;

  // Drive modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_PLAY = 1;
  localparam int MODE_RANDOM = 2;

  // Reset kinds
  localparam int KIND_CORE = 0;
  localparam int KIND_RING = 1;
  localparam int KIND_BOTH = 2;

  // Outcomes of a ring response
  localparam int RESPONSE_DONE = 0;
  localparam int RESPONSE_PENDING = 1;
  localparam int RESPONSE_RESEND = 2;

  // Outcomes of an access caught by a reset
  localparam int ACCESS_LOST = 0;
  localparam int ACCESS_MADE_BEFORE = 1;
  localparam int ACCESS_MADE_AFTER = 2;

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        period_strobe = 1'b0;
  logic        prof_ready = 1'b0;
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

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  real clk_period = 7.5;
  int unsigned seed = 1;
  int errors = 0;
  int max_errors = 10;
  real watchdog_ns = 1.0e6;

  // Case contents
  logic [23:0] drive_mem [DRIVE_DEPTH];
  logic [79:0] ring_mem [RING_DEPTH];
  logic [55:0] prof_mem [PROF_DEPTH];
  logic [63:0] sync_mem [SYNC_DEPTH];
  int drive_count = 0;
  int ring_count = 0;
  int prof_count = 0;
  int sync_count = 0;
  string case_name = "";

  // Clock-domain drive
  int drive_mode = MODE_IDLE;
  bit start_play = 1'b0;
  bit play_done = 1'b0;
  int play_cycle = 0;
  bit access_at_start = 1'b0;
  logic [6:0] valid_history = '0;

  // Output checking
  bit compare_on = 1'b0;
  bit protocol_on = 1'b0;
  bit x_check_on = 1'b0;
  bit quiet_check_on = 1'b0;
  bit timing_check_on = 1'b0;
  int prof_next = 0;
  int sync_next = 0;
  int expected_bin = 0;
  bit hold_pending = 1'b0;
  logic [7:0] held_bin = '0;
  logic [47:0] held_data = '0;
  bit sync_previous = 1'b0;
  logic [63:0] sync_word_previous = '0;
  bit sync_word_known = 1'b0;

  // Period view for the sync timing check
  bit bench_capture = 1'b0;
  bit period_open = 1'b0;
  int period_samples = 0;
  int periods_started = 0;
  int first_samples_driven = 0;
  int complete_count = 0;
  int complete_period [SYNC_DEPTH];

  // Rising clk edges so far, and the edge that loaded the last sync word
  int clk_edges = 0;
  int sync_edge = 0;

  // Ring state
  int ring_edges_released = 0;
  bit ring_so_checked = 1'b0;
  bit ring_noise = 1'b0;
  logic [79:0] ring_list [$];
  logic [31:0] list_data [$];
  bit ring_list_timed = 1'b0;
  bit ring_trace = 1'b0;
  bit ring_player_running = 1'b0;
  bit park_request = 1'b0;
  bit parked = 1'b0;
  int park_gap = 0;
  int readout_margin = 330;
  int ring_resends = 0;
  int ring_commands_done = 0;
  logic [40:0] first_response = '0;
  logic [31:0] written_ctrl = '0;
  logic [31:0] written_threshold = 32'h0000_0400;
  logic [31:0] written_loop = 32'h0000_04FB;
  logic [7:0] bench_code_ptr = '0;
  logic [15:0] code_mirror [256];
  bit code_known [256];

  // Reporting

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %s: %s", now_text(), message);
    $error("%s", message);
    if (errors >= max_errors) begin
      $display("[%s] %s: stopping after %0d errors", now_text(), test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic progress(input string message);
    $display("[%s] %s: %s", now_text(), test_name, message);
  endtask

  // Clocks

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 0.0) clk_period = 7.5;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Offset the ring clock so that none of its edges meets an edge of clk
  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Case files

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;

    // Preset each count with all ones to catch a file that was not read
    drive_mem[0] = '1;
    ring_mem[0] = '1;
    prof_mem[0] = '1;
    sync_mem[0] = '1;
    $readmemh({folder, "/drive.hex"}, drive_mem);
    $readmemh({folder, "/ring.hex"}, ring_mem);
    $readmemh({folder, "/prof.hex"}, prof_mem);
    $readmemh({folder, "/sync.hex"}, sync_mem);
    drive_count = int'(drive_mem[0]);
    ring_count = int'(ring_mem[0]);
    prof_count = int'(prof_mem[0]);
    sync_count = int'(sync_mem[0]);

    if (drive_mem[0] === '1 || $isunknown(drive_mem[0]) || drive_count >= DRIVE_DEPTH || drive_count == 0) begin
      fail($sformatf("cannot read %s/drive.hex", folder));
      drive_count = 0;
    end
    if (ring_mem[0] === '1 || $isunknown(ring_mem[0]) || ring_count >= RING_DEPTH) begin
      fail($sformatf("cannot read %s/ring.hex", folder));
      ring_count = 0;
    end
    if (prof_mem[0] === '1 || $isunknown(prof_mem[0]) || prof_count >= PROF_DEPTH) begin
      fail($sformatf("cannot read %s/prof.hex", folder));
      prof_count = 0;
    end
    if (sync_mem[0] === '1 || $isunknown(sync_mem[0]) || sync_count >= SYNC_DEPTH) begin
      fail($sformatf("cannot read %s/sync.hex", folder));
      sync_count = 0;
    end

    // Reject a file cut short
    if (drive_count > 0 && $isunknown(drive_mem[drive_count])) fail("drive.hex ends early");
    if (ring_count > 0 && $isunknown(ring_mem[ring_count])) fail("ring.hex ends early");
    if (prof_count > 0 && $isunknown(prof_mem[prof_count])) fail("prof.hex ends early");
    if (sync_count > 0 && $isunknown(sync_mem[sync_count])) fail("sync.hex ends early");

    progress($sformatf("case %s: %0d cycles, %0d ring commands, %0d profile words, %0d sync words",
                       name, drive_count, ring_count, prof_count, sync_count));
  endtask

  function automatic int first_strobe_cycle();
    for (int index = 1; index <= drive_count; index++) begin
      if (drive_mem[index][21]) return index - 1;
    end
    return drive_count / 2;
  endfunction

  // Clock-domain drive and output check, both at the falling edge of clk

  function automatic logic [23:0] random_entry();
    logic [23:0] entry;
    entry = '0;
    entry[19:0] = 20'($urandom);
    entry[20] = ($urandom_range(7) < 3) && ($countones(valid_history) < 3);
    entry[21] = ($urandom_range(400) == 0);
    entry[22] = 1'($urandom_range(1));
    return entry;
  endfunction

  task automatic track_period(input logic [23:0] entry);
    if (entry[21]) begin
      period_open = 1'b0;
      if (bench_capture) begin
        period_open = 1'b1;
        period_samples = 0;
        periods_started++;
      end
    end
    if (entry[20] && period_open && period_samples < 512) begin
      if (period_samples == 0) first_samples_driven++;
      period_samples++;
      if (period_samples == 512 && complete_count < SYNC_DEPTH) begin
        complete_period[complete_count] = periods_started - 1;
        complete_count++;
      end
    end
  endtask

  task automatic take_profile(input logic [7:0] bin, input logic [47:0] data);
    logic [55:0] expected;
    if (bin !== 8'(expected_bin)) begin
      fail($sformatf("profile bin %0d out of order, expected bin %0d", bin, expected_bin));
    end
    expected_bin = (int'(bin) + 1) % 256;
    if (!compare_on) return;
    if (prof_next >= prof_count) begin
      fail($sformatf("extra profile word: bin %0d data %h at drive cycle %0d", bin, data, play_cycle));
      return;
    end
    expected = prof_mem[prof_next + 1];
    if ({bin, data} !== expected) begin
      fail($sformatf("profile word %0d at drive cycle %0d: got bin %0d data %h, expected bin %0d data %h",
                     prof_next, play_cycle, bin, data, expected[55:48], expected[47:0]));
    end
    prof_next++;
    if (bin == 8'd255) begin
      progress($sformatf("profile read-out %0d checked at drive cycle %0d", prof_next / 256, play_cycle));
    end
  endtask

  task automatic take_sync(input logic [63:0] word);
    int period;
    if (!compare_on) return;

    // Words computed from period p must load before period p+2 takes its first sample
    if (timing_check_on) begin
      if (sync_next >= complete_count) begin
        fail($sformatf("sync word %0d at drive cycle %0d has no complete period", sync_next, play_cycle));
      end else begin
        period = complete_period[sync_next];
        if (first_samples_driven > period + 2) begin
          fail($sformatf("sync word %0d for period %0d came after the first sample of period %0d",
                         sync_next, period, period + 2));
        end
      end
    end

    if (sync_next >= sync_count) begin
      fail($sformatf("extra sync word %h at drive cycle %0d", word, play_cycle));
      return;
    end
    if (word !== sync_mem[sync_next + 1]) begin
      fail($sformatf("sync word %0d at drive cycle %0d: got %h, expected %h",
                     sync_next, play_cycle, word, sync_mem[sync_next + 1]));
    end else begin
      progress($sformatf("sync word %0d matches at drive cycle %0d (lock %0d, track %0d, bin %0d)",
                         sync_next, play_cycle, word[63], word[62], word[61:54]));
    end
    sync_next++;
  endtask

  task automatic check_outputs(input bit ready);
    if (x_check_on) begin
      if ($isunknown({prof_valid, sync_valid, prof_bin, sync_word})) begin
        fail($sformatf("unknown output: prof_valid %b sync_valid %b prof_bin %h sync_word %h",
                       prof_valid, sync_valid, prof_bin, sync_word));
      end else if (prof_valid && $isunknown(prof_data)) begin
        fail($sformatf("unknown prof_data %h with prof_valid", prof_data));
      end
    end

    if (quiet_check_on && (prof_valid !== 1'b0 || sync_valid !== 1'b0)) begin
      fail($sformatf("prof_valid %b sync_valid %b while the core is in reset", prof_valid, sync_valid));
    end

    if (protocol_on) begin
      if (hold_pending) begin
        if (prof_valid !== 1'b1) begin
          fail("prof_valid fell before its word was taken");
        end else if (prof_bin !== held_bin || prof_data !== held_data) begin
          fail($sformatf("profile word changed while stalled: bin %0d data %h became bin %0d data %h",
                         held_bin, held_data, prof_bin, prof_data));
        end
      end
      if (sync_valid === 1'b1 && sync_previous) fail("sync_valid high for more than one cycle");
      if (sync_word_known && sync_valid !== 1'b1 && sync_word !== sync_word_previous) begin
        fail($sformatf("sync_word changed from %h to %h without sync_valid", sync_word_previous, sync_word));
      end
      if (prof_valid === 1'b1 && ready) take_profile(prof_bin, prof_data);
      if (sync_valid === 1'b1) begin
        sync_edge = clk_edges;
        take_sync(sync_word);
      end
    end

    hold_pending = protocol_on && prof_valid === 1'b1 && !ready;
    held_bin = prof_bin;
    held_data = prof_data;
    sync_previous = protocol_on && sync_valid === 1'b1;
    sync_word_previous = sync_word;
    sync_word_known = protocol_on && !$isunknown(sync_word);
  endtask

  always @(negedge clk) begin
    logic [23:0] entry;
    entry = '0;

    // Pick this cycle's inputs
    if (start_play) begin
      start_play = 1'b0;
      drive_mode = MODE_PLAY;
      play_cycle = 0;
      play_done = 1'b0;
    end
    case (drive_mode)
      MODE_PLAY: begin
        if (play_cycle < drive_count) begin
          entry = drive_mem[play_cycle + 1];
          if (play_cycle == 0 && access_at_start) begin
            entry[21] = 1'b1;
            if (!entry[20]) entry[20:0] = 21'h10_0000;
          end
          track_period(entry);
        end
      end
      MODE_RANDOM: entry = random_entry();
      default: ;
    endcase
    valid_history = {valid_history[5:0], entry[20]};

    // Check the outputs with the ready that goes with them
    check_outputs(entry[22]);

    // Apply
    smp_i = entry[9:0];
    smp_q = entry[19:10];
    smp_valid = entry[20];
    period_strobe = entry[21];
    prof_ready = entry[22];

    if (drive_mode == MODE_PLAY) begin
      play_cycle++;
      if (play_cycle >= drive_count) begin
        drive_mode = MODE_IDLE;
        play_done = 1'b1;
      end
    end
  end

  always @(posedge clk) clk_edges++;

  // Ring reset release and quiet output

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_edges_released <= 0;
    else if (ring_edges_released < 1000) ring_edges_released <= ring_edges_released + 1;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_so_checked && ring_so !== 1'b0) begin
      fail($sformatf("ring_so is %b while ring_rst_n is low", ring_so));
    end
  end

  // Random ring activity for a random start state
  always @(negedge ring_clk) begin
    if (ring_noise) begin
      ring_si = 1'($urandom_range(1));
      ring_shift = 1'($urandom_range(1));
      ring_update = !ring_shift && $urandom_range(15) == 0;
    end
  end

  // Ring steps, each from one falling edge of ring_clk to the next

  task automatic ring_step(input bit shift, input bit serial, input bit update, output logic sampled);
    @(negedge ring_clk);
    sampled = ring_so;
    if ((shift || update) && (ring_edges_released < 2 || ring_rst_n !== 1'b1)) begin
      $fatal(1, "bench error: ring driven before its reset release has acted");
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

  task automatic ring_update_and_wait();
    logic unused;
    ring_step(1'b0, 1'b0, 1'b1, unused);
    ring_idle(UPDATE_WAIT);
  endtask

  // Wait for the second ring_clk edge after release, so that the next step drives the third
  task automatic ring_wait_ready();
    while (ring_edges_released < 2 || ring_rst_n !== 1'b1) begin
      @(posedge ring_clk);
      #1.0;
    end
  endtask

  function automatic logic [79:0] command(input bit write, input logic [7:0] address, input logic [31:0] data,
                                          input bit check);
    command = '0;
    command[42] = check;
    command[40] = write;
    command[39:32] = address;
    command[31:0] = data;
  endfunction

  function automatic string command_text(input logic [79:0] entry);
    if (entry[40]) return $sformatf("write 0x%02h = %h", entry[39:32], entry[31:0]);
    return $sformatf("read 0x%02h", entry[39:32]);
  endfunction

  // Follow the registers and code words that the bench reads back after a ring reset
  task automatic note_performed(input logic [79:0] entry, input bit refused);
    if (refused) return;
    if (entry[40]) begin
      case (entry[39:32])
        ADDR_CTRL: written_ctrl = entry[31:0];
        ADDR_THRESHOLD: written_threshold = entry[31:0];
        ADDR_LOOP: written_loop = entry[31:0];
        ADDR_CODE_PTR: bench_code_ptr = entry[7:0];
        ADDR_CODE_DATA: begin
          code_mirror[bench_code_ptr] = entry[15:0];
          code_known[bench_code_ptr] = 1'b1;
        end
        default: ;
      endcase
    end
    if (entry[39:32] == ADDR_CODE_DATA) bench_code_ptr++;
  endtask

  // Judge the response that follows a command
  task automatic judge_response(input logic [79:0] entry, input int index, input logic [40:0] response,
                                output int outcome);
    string name;
    name = $sformatf("ring command %0d (%s)", index, command_text(entry));
    outcome = RESPONSE_DONE;
    if ($isunknown(response)) begin
      fail($sformatf("%s: unknown response %b", name, response));
      return;
    end
    if (response[RESP_CORE_RESET]) fail($sformatf("%s: core_reset set outside a reset", name));
    if (response[36:32] != 5'd0) fail($sformatf("%s: response bits 36..32 are %b", name, response[36:32]));
    if (!response[RESP_TAKEN]) begin
      outcome = RESPONSE_RESEND;
      return;
    end
    if (!response[RESP_DONE]) begin
      outcome = RESPONSE_PENDING;
      return;
    end
    if (response[RESP_REFUSED] != entry[41]) begin
      fail($sformatf("%s: refused %b, expected %b", name, response[RESP_REFUSED], entry[41]));
    end
    if (entry[40] && response[31:0] != 32'd0) begin
      fail($sformatf("%s: response data %h after a write, expected 0", name, response[31:0]));
    end
    if (!entry[40] && entry[42] && response[31:0] != entry[31:0]) begin
      fail($sformatf("%s: read %h, expected %h", name, response[31:0], entry[31:0]));
    end
    note_performed(entry, response[RESP_REFUSED]);
  endtask


  // Play the queued commands, reading each response while the next frame shifts in.
  // A command that waits for the code store holds back the next update until ring_so, which
  // shows the done bit between frames, rises; an update sent earlier would hide its read data.
  task automatic run_ring_list();
    int next;
    int waiting;
    int outcome;
    int count;
    int held;
    int due;
    bit timed;
    bit shifted;
    bit done_seen;
    logic sampled;
    logic [40:0] response;
    logic [40:0] frame;
    logic [79:0] commands [$];

    // Take the list, so that the scenario can queue its own while this one is parked
    commands = ring_list;
    timed = ring_list_timed;
    next = 0;
    waiting = -1;
    held = 0;
    done_seen = 1'b0;
    count = commands.size();
    if (!timed) begin
      list_data.delete();
      for (int index = 0; index < count; index++) list_data.push_back('0);
    end
    ring_wait_ready();

    while (next < count || waiting >= 0) begin
      due = (timed && next < count) ? int'(commands[next][79:48]) : 0;

      // Park while the scenario uses the ring
      if (park_request && waiting < 0 && (next >= count || due >= play_cycle + park_gap)) begin
        parked = 1'b1;
        wait (!park_request);
        parked = 1'b0;
        ring_wait_ready();
        continue;
      end

      // Hold while the last command is not done
      if (waiting >= 0 && !done_seen) begin
        ring_step(1'b0, 1'b0, 1'b0, sampled);
        done_seen = sampled === 1'b1;
        held++;
        if (!done_seen && ((timed && play_done) || held > POLL_LIMIT)) begin
          fail($sformatf("ring command %0d (%s) still not done after %0d ring cycles", waiting,
                         command_text(commands[waiting]), held));
          waiting = -1;
        end
        continue;
      end

      // Shift the next command when it is due, else read the last response while there is time
      shifted = next < count && play_cycle >= due;
      if (!shifted && (waiting < 0 || (next < count && due - play_cycle < readout_margin))) begin
        ring_idle(1);
        continue;
      end
      frame = shifted ? commands[next][40:0] : '0;
      if (ring_trace) progress($sformatf("shifting %s at drive cycle %0d", shifted ? command_text(commands[next]) :
                                         "a read-out frame", play_cycle));
      ring_shift_frame(frame, response);
      if (waiting < 0 && next == 0) first_response = response;

      if (waiting >= 0) begin
        judge_response(commands[waiting], waiting, response, outcome);
        if (outcome == RESPONSE_RESEND) begin
          ring_resends++;
          progress($sformatf("ring command %0d (%s) not taken, sending it again", waiting,
                             command_text(commands[waiting])));
          if (ring_resends > 20) $fatal(1, "ring commands keep being refused");
          next = waiting;
          waiting = -1;
          ring_idle(1);
          continue;
        end
        if (outcome == RESPONSE_PENDING) begin
          done_seen = 1'b0;
          ring_idle(1);
          continue;
        end
        if (!timed) list_data[waiting] = response[31:0];
        waiting = -1;
        ring_commands_done++;
      end

      if (shifted) begin
        if (ring_trace) progress($sformatf("ring command %0d (%s) updated at drive cycle %0d", next,
                                           command_text(commands[next]), play_cycle));
        ring_update_and_wait();
        if (commands[next][40] && commands[next][39:32] == ADDR_CTRL) bench_capture = commands[next][0];
        waiting = next;
        done_seen = 1'b0;
        held = 0;
        next++;
        if (timed && (next % 16 == 0 || next == count)) begin
          progress($sformatf("%0d of %0d ring commands sent", next, count));
        end
      end else begin
        ring_idle(1);
      end
    end
  endtask

  // Run a list of commands without timing, as the scenario's own accesses
  task automatic run_commands();
    ring_list_timed = 1'b0;
    run_ring_list();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_list.delete();
    ring_list.push_back(command(1'b0, address, '0, 1'b0));
    run_commands();
    data = list_data[0];
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [31:0] expected);
    ring_list.delete();
    ring_list.push_back(command(1'b0, address, expected, 1'b1));
    run_commands();
  endtask

  // Cases

  task automatic clear_case_state();
    prof_next = 0;
    sync_next = 0;
    expected_bin = 0;
    hold_pending = 1'b0;
    sync_previous = 1'b0;
    sync_word_known = 1'b0;
    bench_capture = 1'b0;
    period_open = 1'b0;
    periods_started = 0;
    first_samples_driven = 0;
    complete_count = 0;
  endtask

  // Play entry 0 at the third clk edge after rst_n rises, and check from there on
  task automatic start_drive_after_release();
    repeat (2) @(posedge clk);
    clear_case_state();
    quiet_check_on = 1'b0;
    x_check_on = 1'b1;
    protocol_on = 1'b1;
    compare_on = 1'b1;
    start_play = 1'b1;
    wait (drive_mode == MODE_PLAY);
  endtask

  // Start the case's drive and its ring commands after rst_n rises
  task automatic start_case();
    start_drive_after_release();
    fork
      begin
        ring_player_running = 1'b1;
        ring_list.delete();
        for (int index = 1; index <= ring_count; index++) ring_list.push_back(ring_mem[index]);
        ring_list_timed = 1'b1;
        run_ring_list();
        ring_player_running = 1'b0;
      end
    join_none
  endtask

  // Fail on words still expected when the drive ends, then let the ring finish
  task automatic finish_case();
    wait (play_done);
    if (prof_next < prof_count) begin
      fail($sformatf("%0d of %0d profile words missing at the end of the drive", prof_count - prof_next,
                     prof_count));
    end
    if (sync_next < sync_count) begin
      fail($sformatf("%0d of %0d sync words missing at the end of the drive", sync_count - sync_next, sync_count));
    end
    wait (!ring_player_running);
    progress($sformatf("case %s: %0d profile words and %0d sync words checked, %0d ring commands done, %0d sent again",
                       case_name, prof_next, sync_next, ring_commands_done, ring_resends));
  endtask

  // Resets

  task automatic assert_resets(input int kind);
    if (kind != KIND_RING) begin
      protocol_on = 1'b0;
      compare_on = 1'b0;
      x_check_on = 1'b0;
      rst_n = 1'b0;
      quiet_check_on = 1'b1;
    end
    if (kind != KIND_CORE) begin
      ring_noise = 1'b0;
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_si = 1'b0;
      ring_rst_n = 1'b0;
      ring_so_checked = 1'b1;
    end
  endtask

  task automatic release_resets(input int kind);
    if (kind != KIND_RING) rst_n = 1'b1;
    if (kind != KIND_CORE) ring_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input int kind);
    assert_resets(kind);
    #(RESET_LENGTH);
    release_resets(kind);
  endtask

  // Outputs are checked again from the third clk edge after a core reset
  task automatic resume_after_core_reset();
    repeat (2) @(posedge clk);
    quiet_check_on = 1'b0;
    expected_bin = 0;
    hold_pending = 1'b0;
    sync_previous = 1'b0;
    sync_word_known = 1'b0;
    x_check_on = 1'b1;
    protocol_on = 1'b1;
  endtask

  task automatic random_delay(input real span);
    #(span * real'($urandom_range(997)) / 1000.0 + 0.013);
  endtask

  // Pulse both resets twice. The first pulse catches a random start before any clock edge. The
  // second gives the synchronized resets inside a falling edge, which a simulator that starts
  // from zero needs to reset flops whose clock is gated off in reset.
  task automatic power_up();
    #1.1;
    assert_resets(KIND_BOTH);
    #(RESET_LENGTH);
    release_resets(KIND_BOTH);
    #(3.0 * RING_PERIOD + 1.1);
    assert_resets(KIND_BOTH);
    #(RESET_LENGTH);
    @(negedge clk);
    release_resets(KIND_BOTH);
    progress("resets released");
  endtask

  // Scenarios

  task automatic run_model_case(input string name);
    load_case(name);
    watchdog_ns = $realtime + (real'(drive_count) + 20000.0) * clk_period + 100000.0;
    power_up();
    start_case();
    finish_case();
  endtask

  task automatic run_workload();
    logic [31:0] sweep_word;
    logic [31:0] update_word;
    logic [31:0] geometry_word;
    int groups;
    int lags;

    load_case("workload");
    watchdog_ns = $realtime + (real'(drive_count) + 20000.0) * clk_period + 100000.0;
    timing_check_on = 1'b1;
    power_up();
    start_case();
    finish_case();

    // Read the cycle counts and the geometry
    ring_read(ADDR_SWEEP_CYCLES, sweep_word);
    ring_read(ADDR_UPDATE_CYCLES, update_word);
    ring_read(ADDR_GEOMETRY, geometry_word);
    groups = int'(geometry_word[7:0]);
    lags = int'(geometry_word[15:8]);
    $display("FIGURE sweep_cycles %0d", sweep_word[31:16]);
    $display("FIGURE lag_groups %0d", groups);
    $display("FIGURE sync_update_cycles %0d", update_word[31:16]);

    if (lags < 8 || lags > 12 || groups != (256 + lags - 1) / lags) begin
      fail($sformatf("GEOMETRY %h: %0d groups do not fit %0d lags", geometry_word, groups, lags));
    end
    if (sweep_word[31:16] == 16'd0 || int'(sweep_word[31:16]) > 32 * groups + 32) begin
      fail($sformatf("largest sweep %0d cycles, limit %0d", sweep_word[31:16], 32 * groups + 32));
    end
    if (update_word[31:16] == 16'd0 || update_word[31:16] > 16'd250) begin
      fail($sformatf("largest update %0d cycles, limit 250", update_word[31:16]));
    end
    if (sweep_word[15:0] > sweep_word[31:16] || update_word[15:0] > update_word[31:16]) begin
      fail($sformatf("last count above the largest: SWEEP_CYCLES %h UPDATE_CYCLES %h", sweep_word, update_word));
    end

    // Every period counts its update, on a schedule that does not depend on the data
    if (sweep_word[15:0] == 16'd0 || update_word[15:0] == 16'd0) begin
      fail($sformatf("no last count after %0d sync words: SWEEP_CYCLES %h UPDATE_CYCLES %h", sync_next,
                     sweep_word, update_word));
    end else if (update_word[15:0] != update_word[31:16]) begin
      fail($sformatf("last update %0d cycles differs from the largest %0d", update_word[15:0], update_word[31:16]));
    end
    progress($sformatf("last sweep %0d cycles, last update %0d cycles", sweep_word[15:0], update_word[15:0]));
  endtask

  // rst_n alone in mid-traffic, then the short case from its first cycle
  task automatic run_reset_core();
    int reset_cycle;

    load_case("short_traffic");
    watchdog_ns = $realtime + (3.0 * real'(drive_count) + 20000.0) * clk_period + 100000.0;
    power_up();
    start_case();

    // Reset during the second period, while the first is swept
    reset_cycle = first_strobe_cycle() + 1900 + int'($urandom_range(300));
    wait (play_cycle >= reset_cycle && !ring_player_running);
    random_delay(clk_period);
    progress($sformatf("rst_n asserted at drive cycle %0d, %0d profile words and %0d sync words so far",
                       play_cycle, prof_next, sync_next));
    pulse_resets(KIND_CORE);
    progress("rst_n released, restarting the case with a strobe and a sample at the third clk edge");

    // After reset capture is disabled and the NCO word is 0, so a strobe and a zero sample
    // leave the case unchanged
    access_at_start = 1'b1;
    start_case();
    finish_case();
    access_at_start = 1'b0;
  endtask

  // ring_rst_n alone in mid-traffic while a code store read waits for the sweep, frames right
  // after its release, and the case to its end
  task automatic run_reset_ring();
    logic [7:0] address;
    logic [40:0] response;
    logic waiting_done;

    load_case("short_traffic");
    watchdog_ns = $realtime + (real'(drive_count) + 20000.0) * clk_period + 100000.0;
    power_up();
    start_case();

    // Aim the code store pointer at a loaded word once the case's own commands are done
    park_gap = 1200;
    park_request = 1'b1;
    wait (ring_player_running);
    wait (parked || !ring_player_running);
    address = 8'd4 + 8'($urandom_range(24));
    if (!code_known[address + 8'd1]) $fatal(1, "bench error: code word %0d was not loaded", address + 1);
    ring_list.delete();
    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'(address), 1'b0));
    run_commands();

    // Send a code store read once the first sweep has started, and reset the ring while it waits
    wait (complete_count >= 1);
    ring_shift_frame(command(1'b0, ADDR_CODE_DATA, '0, 1'b0)[40:0], response);
    ring_update_and_wait();
    ring_step(1'b0, 1'b0, 1'b0, waiting_done);
    random_delay(RING_PERIOD);
    progress($sformatf("ring_rst_n asserted at drive cycle %0d, code store read at %0d done %b", play_cycle, address,
                       waiting_done));
    pulse_resets(KIND_RING);

    // The core keeps the read it has taken and finishes it, so the pointer moves once. Commands
    // sent after the release must wait for it.
    bench_code_ptr = address + 8'd1;
    ring_list.delete();
    ring_list.push_back(command(1'b0, ADDR_CODE_PTR, 32'(address + 8'd1), 1'b1));
    ring_list.push_back(command(1'b0, ADDR_CODE_DATA, 32'(code_mirror[address + 8'd1]), 1'b1));
    ring_list.push_back(command(1'b0, ADDR_ID, ID_VALUE, 1'b1));
    run_commands();
    if (first_response[RESP_TAKEN] !== 1'b0) begin
      fail($sformatf("first response after ring_rst_n shows taken: %b", first_response));
    end
    progress("code store pointer, code word and ID read right after ring_rst_n");

    // The core kept its registers
    ring_read_check(ADDR_CODE_PTR, 32'(bench_code_ptr));
    ring_read_check(ADDR_CTRL, written_ctrl);
    ring_read_check(ADDR_LOOP, written_loop);
    ring_read_check(ADDR_THRESHOLD, written_threshold);
    progress("core registers kept across ring_rst_n");
    park_request = 1'b0;

    finish_case();
  endtask

  // Random start, then both resets, rst_n alone and ring_rst_n alone, each at its minimum length
  task automatic run_reset_start();
    load_case("short_traffic");
    watchdog_ns = $realtime + (3.0 * real'(drive_count) + 40000.0) * clk_period + 200000.0;

    // Random drive and ring activity from an unreset block
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    drive_mode = MODE_RANDOM;
    ring_noise = 1'b1;
    #(3000.0);
    random_delay(clk_period);
    progress("both resets from a random state");
    pulse_resets(KIND_BOTH);
    start_case();
    finish_case();

    // rst_n alone
    drive_mode = MODE_RANDOM;
    ring_noise = 1'b1;
    #(3000.0);
    random_delay(RING_PERIOD);
    ring_noise = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    progress("rst_n alone from a random state");
    pulse_resets(KIND_CORE);
    start_case();
    finish_case();

    // ring_rst_n alone, with the core running random traffic
    drive_mode = MODE_RANDOM;
    ring_noise = 1'b1;
    #(3000.0);
    random_delay(RING_PERIOD);
    progress("ring_rst_n alone from a random state");
    pulse_resets(KIND_RING);
    ring_read_check(ADDR_ID, ID_VALUE);
    if (first_response[RESP_TAKEN] !== 1'b0) begin
      fail($sformatf("first response after ring_rst_n shows taken: %b", first_response));
    end
    ring_read_check(ADDR_ID, ID_VALUE);
    drive_mode = MODE_IDLE;
  endtask

  // A code store write caught by a reset at each ring_clk cycle of its transfer

  // Shift, update and wait, with the resets asserted at one step; a ring reset ends the transfer
  task automatic transfer_with_reset(input int kind, input int reset_step, input logic [15:0] value);
    logic [40:0] frame;
    frame = command(1'b1, ADDR_CODE_DATA, 32'(value), 1'b0)[40:0];
    for (int step = 0; step < FRAME_BITS + 1 + UPDATE_WAIT + 2; step++) begin
      @(negedge ring_clk);
      if (step == reset_step) begin
        fork
          pulse_resets(kind);
        join_none
        #0;
        if (kind != KIND_CORE) break;
      end
      ring_shift = step < FRAME_BITS;
      ring_si = step < FRAME_BITS ? frame[FRAME_BITS - 1 - step] : 1'b0;
      ring_update = step == FRAME_BITS;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b0;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    if (kind != KIND_RING) resume_after_core_reset();
    ring_wait_ready();
  endtask

  task automatic reset_loop_step(input int kind, input int reset_step, inout int address, inout string outcomes);
    logic [15:0] value;
    logic [31:0] pointer;
    logic [31:0] word;
    bit made_before;
    int outcome;
    bit allowed_lost;
    bit allowed_before;
    bit allowed_after;
    string label;

    value = 16'h3C00 | 16'(kind << 6) | 16'(reset_step);
    label = $sformatf("%s reset at step %0d", kind == KIND_CORE ? "rst_n" : kind == KIND_RING ? "ring_rst_n" : "both",
                      reset_step);

    transfer_with_reset(kind, reset_step, value);

    // Read the pointer and the word the write was aimed at
    ring_list.delete();
    ring_list.push_back(command(1'b0, ADDR_CODE_PTR, '0, 1'b0));
    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'(address), 1'b0));
    ring_list.push_back(command(1'b0, ADDR_CODE_DATA, '0, 1'b0));
    run_commands();
    pointer = list_data[0];
    word = list_data[2];
    made_before = word[15:0] === value;

    // Classify what the reset left
    outcome = -1;
    if (kind == KIND_RING) begin
      if (pointer == 32'(address) && !made_before) outcome = ACCESS_LOST;
      else if (pointer == 32'((address + 1) % 256) && made_before) outcome = ACCESS_MADE_BEFORE;
    end else if (pointer == 32'd0) begin
      outcome = made_before ? ACCESS_MADE_BEFORE : ACCESS_LOST;
    end else if (pointer == 32'd1 && !made_before) begin
      ring_list.delete();
      ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'd0, 1'b0));
      ring_list.push_back(command(1'b0, ADDR_CODE_DATA, 32'(value), 1'b1));
      ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'((address + 1) % 256), 1'b0));
      run_commands();
      outcome = ACCESS_MADE_AFTER;
    end
    if (outcome < 0) begin
      fail($sformatf("%s: access replayed or invented, CODE_PTR %0d (aimed at %0d), word %h, written %h",
                     label, pointer, address, word, value));
      outcomes = {outcomes, "?"};
      address = (address + 1) % 256;
      return;
    end
    outcomes = {outcomes, outcome == ACCESS_LOST ? "-" : outcome == ACCESS_MADE_BEFORE ? "b" : "a"};

    // Compare with what the step allows
    allowed_lost = 1'b0;
    allowed_before = 1'b0;
    allowed_after = 1'b0;
    if (kind == KIND_CORE) begin
      allowed_after = reset_step <= 36;
      allowed_lost = reset_step >= 34 && reset_step <= 45;
      allowed_before = reset_step >= 42;
    end else begin
      allowed_lost = reset_step <= 45;
      allowed_before = reset_step >= 42;
    end
    if ((outcome == ACCESS_LOST && !allowed_lost) || (outcome == ACCESS_MADE_BEFORE && !allowed_before) ||
        (outcome == ACCESS_MADE_AFTER && !allowed_after)) begin
      fail($sformatf("%s: the write was %s", label,
                     outcome == ACCESS_LOST ? "lost" : outcome == ACCESS_MADE_BEFORE ? "made before the reset" :
                     "made after the reset"));
    end

    // The response to the write, shifted out by the next frame
    if (kind != KIND_CORE && first_response[RESP_TAKEN] !== 1'b0) begin
      fail($sformatf("%s: response after ring_rst_n shows taken: %b", label, first_response));
    end
    if (kind == KIND_CORE && outcome == ACCESS_MADE_AFTER &&
        (first_response[RESP_TAKEN] !== 1'b1 || first_response[RESP_DONE] !== 1'b1 ||
         first_response[RESP_REFUSED] !== 1'b0 || first_response[RESP_CORE_RESET] !== 1'b0)) begin
      fail($sformatf("%s: response %b to a write made after the reset", label, first_response));
    end
    if (kind == KIND_CORE && outcome == ACCESS_LOST && reset_step <= FRAME_BITS &&
        first_response[RESP_TAKEN] !== 1'b0) begin
      fail($sformatf("%s: response %b shows taken for an update in reset", label, first_response));
    end
    address = (address + 1) % 256;
  endtask

  task automatic run_reset_loop();
    int address;
    logic [40:0] response;
    logic unused;

    watchdog_ns = $realtime + 8.0e6;
    power_up();
    resume_after_core_reset();

    // Mark the code words that the loop aims at
    ring_list.delete();
    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'd0, 1'b0));
    ring_list.push_back(command(1'b1, ADDR_CODE_DATA, 32'h0000_C000, 1'b0));
    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'd100, 1'b0));
    for (int index = 0; index < 150; index++) begin
      ring_list.push_back(command(1'b1, ADDR_CODE_DATA, 32'hC000 | index, 1'b0));
    end
    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'd100, 1'b0));
    run_commands();
    progress("code words marked");
    address = 100;

    // The response during rst_n shows core_reset
    @(negedge ring_clk);
    fork
      pulse_resets(KIND_CORE);
    join_none
    ring_idle(1);
    ring_shift_frame('0, response);
    ring_idle(1);
    if (response[RESP_CORE_RESET] !== 1'b1) fail($sformatf("response during rst_n without core_reset: %b", response));
    wait (rst_n === 1'b1);
    resume_after_core_reset();
    ring_idle(4);
    ring_shift_frame('0, response);
    ring_idle(1);
    if (response[RESP_CORE_RESET] !== 1'b0) fail($sformatf("core_reset still set after rst_n: %b", response));
    ring_list.delete();
    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'(address), 1'b0));
    run_commands();
    progress("core_reset shown during rst_n");

    // Outcome at each step: a made after the reset, b made before it, - lost
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      string outcomes;
      outcomes = "";
      for (int step = 0; step < FRAME_BITS + 1 + UPDATE_WAIT + 2; step++) begin
        reset_loop_step(kind, step, address, outcomes);
      end
      progress($sformatf("%s in each ring cycle of a transfer: %s",
                         kind == KIND_CORE ? "rst_n" : kind == KIND_RING ? "ring_rst_n" : "both resets", outcomes));
    end
  endtask

  // CTRL.int_len written in the cycle that latches the integration length

  localparam int LATCH_LEAD = 20;
  localparam int LATCH_PERIOD = 3 * 512;
  localparam int LAST_SAMPLE = LATCH_PERIOD - 3;
  localparam int LATCH_GAP = 164;
  localparam int LATCH_TAIL = 2600;
  localparam logic [31:0] CTRL_ONE_PERIOD = 32'h0000_0001;
  localparam logic [31:0] CTRL_TWO_PERIODS = 32'h0000_0021;

  // The first lag result of a sweep reaches the profile accumulator 39 edges after the first
  // read address loads: 31 more row reads, 5 edges to the lag accumulators, then one edge each
  // to the holding bank, the result register and the accumulator. No row write may fall inside.
  localparam int FIRST_READ_TO_LATCH = 39;

  // A ring write is performed in the cycle that ends at the fourth clk edge after the ring_clk
  // edge that takes the update: two synchronizer edges, the command register, then the write.
  localparam int RING_EDGE_TO_WRITE = 4;

  function automatic real edge_time(input int number);
    return (real'(number) - 0.5) * clk_period;
  endfunction

  // The ring_clk edge whose next clk edge is the given one, or -1
  function automatic real ring_edge_before(input int number);
    int index;
    real moment;
    index = int'($ceil((edge_time(number - 1) - RING_PHASE) / RING_PERIOD));
    moment = RING_PHASE + RING_PERIOD * real'(index);
    return moment < edge_time(number) ? moment : -1.0;
  endfunction

  // Append a period of 512 samples, one every third cycle, that give yi = 1 and yq = 0
  task automatic add_period(inout int count);
    for (int index = 0; index < LATCH_PERIOD; index++) begin
      count++;
      drive_mem[count] = 24'h40_0000;
      if (index % 3 == 0) drive_mem[count][20:0] = {1'b1, 10'd0, 10'd4};
      drive_mem[count][21] = index == 0;
    end
  endtask

  task automatic add_idle(input int cycles, inout int count);
    for (int index = 0; index < cycles; index++) begin
      count++;
      drive_mem[count] = 24'h40_0000;
    end
  endtask

  // With every chip +1 each bin sums 512 for every period, and a sync word in acquisition
  // carries only its sequence number
  task automatic expect_integration(input int periods);
    for (int bin = 0; bin < 256; bin++) begin
      prof_count++;
      prof_mem[prof_count] = {8'(bin), 24'(512 * periods), 24'd0};
    end
  endtask

  task automatic expect_syncs(input int periods);
    for (int index = 0; index < periods; index++) begin
      sync_count++;
      sync_mem[sync_count] = 64'(sync_count - 1) << 30;
    end
  endtask

  // Play drive_mem from its entry 0 at the given clk edge
  task automatic play_at(input int number);
    if (clk_edges >= number - 1) $fatal(1, "bench error: drive start at edge %0d has passed", number);
    wait (clk_edges == number - 1);
    start_play = 1'b1;
    wait (drive_mode == MODE_PLAY);
  endtask

  // Shift a CTRL write so that the ring_clk edge at the given time takes its update
  task automatic ring_write_at(input real update_time, input logic [31:0] data);
    logic [40:0] response;
    logic unused;
    real first_shift;
    first_shift = update_time - RING_PERIOD / 2.0 - real'(FRAME_BITS) * RING_PERIOD;
    if (first_shift - 1.0 <= $realtime) $fatal(1, "bench error: a timed frame would start in the past");
    #(first_shift - 1.0 - $realtime);
    ring_shift_frame(command(1'b1, ADDR_CTRL, data, 1'b0)[40:0], response);
    if (response[RESP_DONE] !== 1'b1) fail($sformatf("command before the timed write not done: %b", response));
    ring_step(1'b0, 1'b0, 1'b1, unused);
    if ($realtime < update_time - RING_PERIOD / 2.0 - 0.01 || $realtime > update_time - RING_PERIOD / 2.0 + 0.01) begin
      $fatal(1, "bench error: update driven at %0.3f ns, not before the edge at %0.3f ns", $realtime, update_time);
    end
    ring_idle(UPDATE_WAIT);

    // Read the response with an empty frame
    ring_shift_frame('0, response);
    ring_idle(1);
    if (response[RESP_TAKEN] !== 1'b1 || response[RESP_DONE] !== 1'b1 || response[RESP_REFUSED] !== 1'b0) begin
      fail($sformatf("timed CTRL write %h: response %b", data, response));
    end
  endtask

  // Delay the strobe by up to 19 cycles until a ring_clk edge can time the write
  task automatic place_write(input int start_edge, input int strobe, input int offset, input int early,
                             output int shift, output real update_time);
    int latch;
    for (shift = 0; shift < 20; shift++) begin
      latch = start_edge + strobe + shift + LAST_SAMPLE + offset;
      update_time = ring_edge_before(latch - early - RING_EDGE_TO_WRITE + 1);
      if (update_time > 0.0) return;
    end
    $fatal(1, "bench error: no ring_clk edge fits");
  endtask

  task automatic run_int_len_latch();
    int count;
    int start_edge;
    int last_sample;
    int latch_edge;
    int offset;
    int early_shift;
    int same_shift;
    int early_strobe;
    int same_strobe;
    real early_update;
    real same_update;
    logic [31:0] sweep_word;
    logic [31:0] update_word;

    watchdog_ns = $realtime + 2.0e6;
    power_up();
    repeat (2) @(posedge clk);
    clear_case_state();
    prof_count = 0;
    sync_count = 0;
    quiet_check_on = 1'b0;
    x_check_on = 1'b1;
    protocol_on = 1'b1;
    compare_on = 1'b1;

    // Code 0 of page 0 with every chip +1, capture on, one period per integration
    ring_list.delete();
    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'd0, 1'b0));
    for (int index = 0; index < 32; index++) ring_list.push_back(command(1'b1, ADDR_CODE_DATA, 32'd0, 1'b0));
    ring_list.push_back(command(1'b1, ADDR_CTRL, CTRL_ONE_PERIOD, 1'b0));
    run_commands();
    progress("code loaded, capture on, CTRL.int_len 0");

    // One period alone, to find the latch edge from SWEEP_CYCLES and UPDATE_CYCLES
    count = 0;
    add_idle(LATCH_LEAD, count);
    add_period(count);
    add_idle(LATCH_TAIL, count);
    drive_count = count;
    expect_integration(1);
    expect_syncs(1);
    start_edge = clk_edges + 10;
    play_at(start_edge);
    wait (play_done);
    ring_read(ADDR_SWEEP_CYCLES, sweep_word);
    ring_read(ADDR_UPDATE_CYCLES, update_word);
    last_sample = start_edge + LATCH_LEAD + LAST_SAMPLE;
    latch_edge = sync_edge - int'(update_word[15:0]) - int'(sweep_word[15:0]) + FIRST_READ_TO_LATCH;
    offset = latch_edge - last_sample;
    progress($sformatf("sync word loaded at edge %0d, UPDATE_CYCLES %0d, SWEEP_CYCLES %0d: the first result latches N %0d edges after the last sample",
                       sync_edge, update_word[15:0], sweep_word[15:0], offset));
    if (offset < 2 || offset > 80) fail($sformatf("latch %0d edges after the last sample, expected 2 to 80", offset));

    // Write int_len 1 one cycle before the latch of period 1, so N = 2 applies at once.
    // Write int_len 0 during period 2, then int_len 1 in the very cycle of the latch of
    // period 3, which keeps N = 1 there because the latch takes CTRL from before the write.
    start_edge = clk_edges + 10;
    place_write(start_edge, LATCH_LEAD, offset, 1, early_shift, early_update);
    early_strobe = LATCH_LEAD + early_shift;
    place_write(start_edge, early_strobe + 2 * (LATCH_PERIOD + LATCH_GAP), offset, 0, same_shift, same_update);
    same_strobe = early_strobe + 2 * (LATCH_PERIOD + LATCH_GAP) + same_shift;

    count = 0;
    add_idle(early_strobe, count);
    add_period(count);
    add_idle(LATCH_GAP, count);
    add_period(count);
    add_idle(LATCH_GAP + same_shift, count);
    add_period(count);
    for (int index = 0; index < 2; index++) begin
      add_idle(LATCH_GAP, count);
      add_period(count);
    end
    add_idle(LATCH_TAIL, count);
    drive_count = count;
    expect_integration(2);
    expect_integration(1);
    expect_integration(2);
    expect_syncs(5);
    play_at(start_edge);

    ring_write_at(early_update, CTRL_TWO_PERIODS);
    progress($sformatf("CTRL.int_len 1 written at edge %0d, one before the latch of period 1",
                       start_edge + early_strobe + LAST_SAMPLE + offset - 1));
    ring_list.delete();
    ring_list.push_back(command(1'b1, ADDR_CTRL, CTRL_ONE_PERIOD, 1'b0));
    run_commands();
    ring_write_at(same_update, CTRL_TWO_PERIODS);
    progress($sformatf("CTRL.int_len 1 written at edge %0d, the latch of period 3",
                       start_edge + same_strobe + LAST_SAMPLE + offset));

    wait (play_done);
    if (prof_next < prof_count) fail($sformatf("%0d of %0d profile words missing", prof_count - prof_next, prof_count));
    if (sync_next < sync_count) fail($sformatf("%0d of %0d sync words missing", sync_count - sync_next, sync_count));
    ring_read_check(ADDR_CTRL, CTRL_TWO_PERIODS);
    progress($sformatf("%0d profile words and %0d sync words checked", prof_next, sync_next));
  endtask

  // Main

  initial begin
    string tests;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_errors=%d", max_errors));
    ring_trace = $test$plusargs("ring_trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0) clk_period = 7.5;
    readout_margin = int'(real'(FRAME_BITS + 4) * RING_PERIOD / clk_period) + 30;
    progress($sformatf("clk period %0.3f ns, seed %0d", clk_period, seed));

    // Run the tests of a comma-separated list one after the other
    tests = test_name;
    while (tests.len() > 0) begin
      int comma;
      comma = 0;
      while (comma < tests.len() && tests.getc(comma) != ",") comma++;
      test_name = tests.substr(0, comma - 1);
      tests = comma < tests.len() ? tests.substr(comma + 1, tests.len() - 1) : "";
      case (test_name)
        "workload": run_workload();
        "integrate64", "track", "zero", "edge", "periods", "overrun", "ring": run_model_case(test_name);
        "reset_core": run_reset_core();
        "reset_ring": run_reset_ring();
        "reset_start": run_reset_start();
        "reset_loop": run_reset_loop();
        "int_len_latch": run_int_len_latch();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    if (errors == 0) begin
      progress("passed");
      $display("BENCH PASS");
    end else begin
      progress($sformatf("%0d errors", errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
