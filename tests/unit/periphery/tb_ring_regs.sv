// Register ring and register file unit testbench

`timescale 1ns / 1ps

module tb_ring_regs;

  localparam int LAGS = 12;
  localparam int GROUPS = (256 + LAGS - 1) / LAGS;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] THRESHOLD = 8'h03;
  localparam logic [7:0] NCO_FREQ = 8'h05;
  localparam logic [7:0] DELAY = 8'h06;
  localparam logic [7:0] UPDATE_CYCLES = 8'h0C;
  localparam logic [7:0] SWEEP_CYCLES = 8'h0D;
  localparam logic [7:0] COUNTS = 8'h0E;
  localparam logic [7:0] GEOMETRY = 8'h0F;
  localparam logic [7:0] CODE_PTR = 8'h10;
  localparam logic [7:0] CODE_DATA = 8'h11;

  // Clocks, with the ring clock slightly off 20 MHz so that the phases drift
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #3.75 clk = ~clk;

  initial begin
    #3.1;
    forever #24.9 ring_clk = ~ring_clk;
  end

  // Resets, synchronized as at the top level
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic core_rst_n;
  logic core_xing_rst_n;
  logic ring_sync_rst_n;
  logic ring_xing_rst_n;

  hs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  hs_reset_sync u_core_xing_reset (
    .clk       (clk),
    .rst_in_n  (rst_n & ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_xing_rst_n)
  );

  hs_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_sync_rst_n)
  );

  hs_reset_sync u_ring_xing_reset (
    .clk       (ring_clk),
    .rst_in_n  (rst_n & ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_xing_rst_n)
  );

  // Units under test
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_so;
  logic        cmd_valid;
  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_refused;

  hs_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_xing_rst_n (ring_xing_rst_n),
    .clk             (clk),
    .core_xing_rst_n (core_xing_rst_n),
    .ring_si         (ring_si),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_so         (ring_so),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .cmd_refused     (cmd_refused)
  );

  logic        ring_freq_we;
  logic        ring_delay_we;
  logic [31:0] ring_wdata;
  logic [23:0] shadow_freq;
  logic [24:0] shadow_delay;
  logic [1:0]  page_busy = 2'b00;
  logic        stat_overrun = 1'b0;
  logic        stat_short = 1'b0;
  logic        stat_long = 1'b0;
  logic        stat_swept = 1'b0;
  logic        stat_tracking = 1'b0;
  logic        stat_lock = 1'b0;
  logic [4:0]  stat_misses = '0;
  logic [7:0]  stat_bin = '0;
  logic [15:0] sweep_last = '0;
  logic [15:0] sweep_max = '0;
  logic [15:0] update_last = '0;
  logic [15:0] update_max = '0;
  logic        code_req;
  logic        code_we;
  logic [7:0]  code_addr;
  logic [15:0] code_wdata;
  logic        code_ack = 1'b0;
  logic [15:0] code_rdata = '0;
  logic        code_refused = 1'b0;

  hs_regs #(.LAGS(LAGS)) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata),
    .cmd_refused        (cmd_refused),
    .cfg_capture_enable (),
    .cfg_est_enable     (),
    .cfg_code           (),
    .cfg_page           (),
    .cfg_int_len        (),
    .cfg_threshold      (),
    .cfg_kp             (),
    .cfg_ki             (),
    .cfg_miss_limit     (),
    .cfg_q0             (),
    .cfg_q1             (),
    .cfg_r              (),
    .cfg_p0             (),
    .cfg_p1             (),
    .ring_freq_we       (ring_freq_we),
    .ring_delay_we      (ring_delay_we),
    .ring_wdata         (ring_wdata),
    .shadow_freq        (shadow_freq),
    .shadow_delay       (shadow_delay),
    .page_idle          (~page_busy),
    .stat_tracking      (stat_tracking),
    .stat_lock          (stat_lock),
    .stat_misses        (stat_misses),
    .stat_bin           (stat_bin),
    .stat_overrun       (stat_overrun),
    .stat_short         (stat_short),
    .stat_long          (stat_long),
    .stat_swept         (stat_swept),
    .sweep_cycles_last  (sweep_last),
    .sweep_cycles_max   (sweep_max),
    .update_cycles_last (update_last),
    .update_cycles_max  (update_max),
    .code_req           (code_req),
    .code_we            (code_we),
    .code_addr          (code_addr),
    .code_wdata         (code_wdata),
    .code_ack           (code_ack),
    .code_rdata         (code_rdata),
    .code_refused       (code_refused)
  );

  hs_front_end u_front_end (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .smp_i              (10'd0),
    .smp_q              (10'd0),
    .smp_valid          (1'b0),
    .period_strobe      (1'b0),
    .cfg_capture_enable (1'b0),
    .cfg_code           (2'd0),
    .cfg_page           (1'b0),
    .ring_freq_we       (ring_freq_we),
    .ring_delay_we      (ring_delay_we),
    .ring_wdata         (ring_wdata),
    .est_load           (1'b0),
    .est_freq           (24'd0),
    .est_delay          (25'd0),
    .shadow_freq        (shadow_freq),
    .shadow_delay       (shadow_delay),
    .fe_valid           (),
    .fe_sample          (),
    .fe_first           (),
    .fe_strobe          (),
    .fe_strobe_en       (),
    .fe_code            (),
    .fe_page            (),
    .fe_tau             ()
  );

  int errors = 0;
  int accesses = 0;
  int polls_waited = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0t ns: %s", $time, message);
    end
  endtask

  // Code store model: answers each request after a chosen number of cycles
  logic [15:0] code_memory [256];
  int          code_delay_min = 0;
  int          code_delay_max = 3;
  int          code_countdown = 0;
  logic        code_pending = 1'b0;
  logic        pending_we;
  logic [7:0]  pending_addr;
  logic [15:0] pending_wdata;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_ack <= 1'b0;
      code_pending <= 1'b0;
    end else begin
      code_ack <= 1'b0;
      if (code_req) begin
        if (code_pending) begin
          fail("code request while one is pending");
        end
        code_pending <= 1'b1;
        code_countdown <= $urandom_range(code_delay_max, code_delay_min);
        pending_we <= code_we;
        pending_addr <= code_addr;
        pending_wdata <= code_wdata;
      end else if (code_pending) begin
        if (code_countdown == 0) begin
          code_pending <= 1'b0;
          code_ack <= 1'b1;
          code_refused <= pending_we && page_busy[pending_addr[7]];
          code_rdata <= pending_we ? 16'd0 : code_memory[pending_addr];
          if (pending_we && !page_busy[pending_addr[7]]) begin
            code_memory[pending_addr] <= pending_wdata;
          end
        end else begin
          code_countdown <= code_countdown - 1;
        end
      end
    end
  end

  // Every command that reaches the core must be a taken frame, once
  logic [40:0] taken_frames [$];
  int          takes = 0;
  int          commands = 0;

  always @(posedge ring_clk) begin
    if (u_ring.take && ring_xing_rst_n) begin
      taken_frames.push_back(u_ring.shift_reg);
      takes = takes + 1;
    end
  end

  always @(negedge core_xing_rst_n or negedge ring_xing_rst_n) begin
    taken_frames.delete();
  end

  always @(posedge clk) begin
    if (cmd_valid && core_xing_rst_n) begin
      commands = commands + 1;
      if (taken_frames.size() == 0) begin
        fail($sformatf("command %0d %02x %08x reached the core without a taken frame",
                       cmd_write, cmd_addr, cmd_wdata));
      end else begin
        if ({cmd_write, cmd_addr, cmd_wdata} != taken_frames[0]) begin
          fail($sformatf("command %011x reached the core, taken frame was %011x",
                         {cmd_write, cmd_addr, cmd_wdata}, taken_frames[0]));
        end
        void'(taken_frames.pop_front());
      end
    end
  end

  // Ring host
  bit corrupt = 1'b0;
  bit corrupted = 1'b0;

  // Shift one frame in, most significant bit first, and return what came out
  task automatic shift_frame(input logic [40:0] frame, output logic [40:0] response);
    for (int position = 40; position >= 0; position--) begin
      response[position] = ring_so;
      ring_shift = 1'b1;
      ring_si = frame[position];
      @(posedge ring_clk);
      #1;
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #1;
    end
  endtask

  task automatic update_frame();
    ring_update = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_update = 1'b0;
  endtask

  // One access: shift, update, wait four cycles, then read the response
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input bit may_wait, output logic [31:0] read_data,
                        output bit refused);
    logic [40:0] frame;
    logic [40:0] response;
    int          polls;
    frame = {write, address, data};
    if (corrupt && !corrupted && write && address == THRESHOLD) begin
      frame[3] = ~frame[3];
      corrupted = 1'b1;
    end
    shift_frame(frame, response);
    update_frame();
    idle_ring(4);
    shift_frame(41'd0, response);
    accesses = accesses + 1;
    if (!response[39]) begin
      fail($sformatf("access %0d %02x not taken, response %011x", write, address, response));
    end
    if (response[37]) begin
      fail($sformatf("access %02x reports core reset", address));
    end
    polls = 0;
    while (!response[40] && polls < 200) begin
      if (!may_wait) begin
        fail($sformatf("access %0d %02x not done within four ring cycles", write, address));
        break;
      end
      if (response[31:0] != 32'd0 || response[38]) begin
        fail($sformatf("response %011x carries data while not done", response));
      end
      idle_ring(10);
      shift_frame(41'd0, response);
      polls = polls + 1;
      polls_waited = polls_waited + 1;
    end
    if (!response[40]) begin
      fail($sformatf("access %0d %02x never done", write, address));
    end
    if (response[36:32] != 5'd0) begin
      fail($sformatf("response %011x has reserved bits set", response));
    end
    if (write && response[31:0] != 32'd0) begin
      fail($sformatf("write response carries data %08x", response[31:0]));
    end
    read_data = response[31:0];
    refused = response[38];
    idle_ring(2);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    bit          refused;
    access(1'b1, address, data, 1'b0, unused_data, refused);
    if (refused) begin
      fail($sformatf("write to %02x refused", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          refused;
    access(1'b0, address, 32'd0, 1'b0, data, refused);
    if (data !== value) begin
      fail($sformatf("register %02x reads %08x, expected %08x", address, data, value));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit refused;
    access(1'b0, address, 32'd0, 1'b0, data, refused);
  endtask

  // Register expectations
  logic [31:0] expect_value [256];
  logic [31:0] write_mask [256];
  logic [31:0] reset_value [256];

  task automatic set_expectations_to_reset();
    for (int address = 0; address < 256; address++) begin
      expect_value[address] = reset_value[address];
    end
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < 8'h11; address++) begin
      expect_register(8'(address), expect_value[address]);
    end
    expect_register(8'h12, 32'd0);
    expect_register(8'h80, 32'd0);
    expect_register(8'hFF, 32'd0);
  endtask

  // Status inputs
  int count_short = 0;
  int count_long = 0;
  int count_overrun = 0;
  int count_swept = 0;
  bit overrun_sticky = 1'b0;

  task automatic pulse_status(input int pulses);
    repeat (pulses) begin
      @(negedge clk);
      stat_short = ($urandom_range(3) == 0);
      stat_long = ($urandom_range(3) == 0);
      stat_swept = ($urandom_range(2) == 0);
      stat_overrun = ($urandom_range(5) == 0);
      count_short += int'(stat_short);
      count_long += int'(stat_long);
      count_swept += int'(stat_swept);
      count_overrun += int'(stat_overrun);
      overrun_sticky |= stat_overrun;
      @(negedge clk);
      stat_short = 1'b0;
      stat_long = 1'b0;
      stat_swept = 1'b0;
      stat_overrun = 1'b0;
    end
    repeat (4) @(negedge clk);
  endtask

  function automatic logic [31:0] status_word(input bit overrun);
    return {8'd0, stat_bin, 3'd0, stat_misses, 3'd0, overrun, stat_lock, stat_tracking,
            ~page_busy};
  endfunction

  function automatic logic [31:0] counts_word();
    return {8'(count_swept), 8'(count_overrun), 8'(count_long), 8'(count_short)};
  endfunction

  // Reset of one or both domains around a ring transfer
  bit reset_seen = 1'b0;
  int outcome_unsent = 0;
  int outcome_lost = 0;
  int outcome_made = 0;

  task automatic reset_domain(input int victim, input int length);
    reset_seen = 1'b1;
    if (victim != 1) begin
      rst_n = 1'b0;
    end
    if (victim != 0) begin
      ring_rst_n = 1'b0;
    end
    #(length);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic transfer_with_reset(input int victim, input bit code_write,
                                     input int offset, input int length);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [7:0]  address;
    logic [40:0] response;
    bit          updated;
    int          commands_before;

    address = code_write ? CODE_DATA : THRESHOLD;
    old_value = code_write ? expect_value[CODE_PTR] : expect_value[THRESHOLD];
    new_value = code_write ? 32'($urandom_range(65535)) : 32'($urandom_range(18'h3ffff));
    reset_seen = 1'b0;
    updated = 1'b0;
    commands_before = commands;
    fork
      begin
        shift_frame({1'b1, address, new_value}, response);
        if (!reset_seen) begin
          update_frame();
          updated = 1'b1;
        end
        idle_ring(4);
      end
      begin
        #(offset);
        reset_domain(victim, length);
      end
    join
    idle_ring(12);

    if (!updated) begin
      outcome_unsent = outcome_unsent + 1;
    end else if (commands_before == commands) begin
      outcome_lost = outcome_lost + 1;
    end else begin
      outcome_made = outcome_made + 1;
    end
    if (victim != 1) begin
      set_expectations_to_reset();
      count_short = 0;
      count_long = 0;
      count_overrun = 0;
      count_swept = 0;
    end
    if (code_write) begin
      read_register(CODE_PTR, value);
      if (victim != 1 && value != 32'd0) begin
        fail($sformatf("CODE_PTR %0d after a core reset", value));
      end
      if (victim == 1 && value != old_value && !(updated && value == old_value + 1)) begin
        fail($sformatf("CODE_PTR moved from %0d to %0d", old_value, value));
      end
      expect_value[CODE_PTR] = value;
    end else begin
      read_register(THRESHOLD, value);
      if (victim != 1 && value != reset_value[THRESHOLD]) begin
        fail($sformatf("THRESHOLD %05x after a core reset", value));
      end
      if (victim == 1 && value != old_value && !(updated && value == new_value)) begin
        fail($sformatf("THRESHOLD went from %05x to %05x", old_value, value));
      end
      expect_value[THRESHOLD] = value;
    end
  endtask

  int seed = 1;
  logic [31:0] data;
  logic [31:0] pointer;
  bit refused;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    corrupt = $test$plusargs("corrupt");

    for (int address = 0; address < 256; address++) begin
      reset_value[address] = 32'd0;
      write_mask[address] = 32'd0;
    end
    reset_value[ID] = 32'h4853_0100;
    reset_value[STATUS] = 32'h3;
    reset_value[THRESHOLD] = 32'h400;
    reset_value[8'h04] = 32'h4FB;
    reset_value[8'h07] = 32'h400;
    reset_value[8'h08] = 32'h10;
    reset_value[8'h09] = 32'h0100_0000;
    reset_value[8'h0A] = 32'h1000_0000;
    reset_value[8'h0B] = 32'h0001_0000;
    reset_value[GEOMETRY] = {16'd0, 8'(LAGS), 8'(GROUPS)};
    write_mask[CTRL] = 32'h7FF;
    write_mask[THRESHOLD] = 32'h3FFFF;
    write_mask[8'h04] = 32'h1FFF;
    write_mask[NCO_FREQ] = 32'hFFFFFF;
    write_mask[DELAY] = 32'h1FFFFFF;
    for (int address = 7; address <= 11; address++) begin
      write_mask[address] = 32'hFFFF_FFFF;
    end
    write_mask[CODE_PTR] = 32'hFF;
    set_expectations_to_reset();
    for (int address = 0; address < 256; address++) begin
      code_memory[address] = 16'd0;
    end

    // Assert both resets after the synchronizers have settled high, so that
    // every asynchronous reset sees a falling edge in simulation
    #230;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    #170;
    ring_rst_n = 1'b1;
    idle_ring(8);

    $display("  reset values");
    check_all_registers();

    $display("  random register writes and reads");
    for (int step = 0; step < 120; step++) begin
      logic [7:0]  address;
      logic [31:0] value;
      address = 8'($urandom_range(8'h13));
      value = $urandom();
      if (address == CODE_DATA || address == STATUS) begin
        continue;
      end
      if ($urandom_range(1) == 0) begin
        write_register(address, value);
        expect_value[address] = (expect_value[address] & ~write_mask[address]) |
                                (value & write_mask[address]);
      end else begin
        expect_register(address, expect_value[address]);
      end
    end
    check_all_registers();
    if (shadow_freq != expect_value[NCO_FREQ][23:0] ||
        shadow_delay != expect_value[DELAY][24:0]) begin
      fail("front-end shadow words differ from NCO_FREQ and DELAY");
    end

    $display("  status, counters and the sticky overrun flag");
    stat_tracking = 1'b1;
    stat_lock = 1'b1;
    stat_misses = 5'd19;
    stat_bin = 8'd201;
    sweep_last = 16'd1040;
    sweep_max = 16'd1053;
    update_last = 16'd151;
    update_max = 16'd163;
    page_busy = 2'b10;
    pulse_status(700);
    expect_register(COUNTS, counts_word());
    expect_register(STATUS, status_word(overrun_sticky));
    expect_register(SWEEP_CYCLES, {sweep_max, sweep_last});
    expect_register(UPDATE_CYCLES, {update_max, update_last});
    write_register(STATUS, 32'h0000_FFEF);
    expect_register(STATUS, status_word(1'b1));
    write_register(STATUS, 32'h10);
    overrun_sticky = 1'b0;
    expect_register(STATUS, status_word(1'b0));
    pulse_status(5);
    expect_register(STATUS, status_word(overrun_sticky));
    expect_register(COUNTS, counts_word());
    stat_tracking = 1'b0;
    stat_lock = 1'b0;
    stat_misses = 5'd0;
    stat_bin = 8'd0;
    sweep_last = 16'd0;
    sweep_max = 16'd0;
    update_last = 16'd0;
    update_max = 16'd0;
    page_busy = 2'b00;
    expect_value[STATUS] = status_word(overrun_sticky);
    expect_value[COUNTS] = counts_word();

    $display("  code store writes and reads with auto-increment");
    write_register(CODE_PTR, 32'h7C);
    for (int index = 0; index < 8; index++) begin
      access(1'b1, CODE_DATA, 32'(16'hA500 + index), 1'b0, data, refused);
      if (refused) begin
        fail("code write to an idle page refused");
      end
    end
    expect_register(CODE_PTR, 32'h84);
    write_register(CODE_PTR, 32'h7C);
    for (int index = 0; index < 8; index++) begin
      expect_register(CODE_DATA, 32'(16'hA500 + index));
    end
    expect_register(CODE_PTR, 32'h84);

    $display("  code store access that waits for the sweep");
    code_delay_min = 150;
    code_delay_max = 400;
    write_register(CODE_PTR, 32'h10);
    access(1'b1, CODE_DATA, 32'h1234, 1'b1, data, refused);
    access(1'b0, CODE_DATA, 32'd0, 1'b1, data, refused);
    if (data != 32'd0) begin
      fail($sformatf("read of an unwritten word gave %08x", data));
    end
    write_register(CODE_PTR, 32'h10);
    access(1'b0, CODE_DATA, 32'd0, 1'b1, data, refused);
    if (data != 32'h1234) begin
      fail($sformatf("waited code read gave %08x, expected 00001234", data));
    end

    $display("  a second update while a code access is in flight is not taken");
    begin
      logic [40:0] response;
      write_register(CODE_PTR, 32'h20);
      code_delay_min = 300;
      code_delay_max = 300;
      shift_frame({1'b1, CODE_DATA, 32'h0000_BEEF}, response);
      update_frame();
      idle_ring(4);
      shift_frame({1'b1, THRESHOLD, 32'h0001_2345}, response);
      if (!response[39] || response[40]) begin
        fail($sformatf("in-flight code write shows %011x", response));
      end
      update_frame();
      idle_ring(4);
      shift_frame(41'd0, response);
      if (response[39]) begin
        fail("update taken while a command was in flight");
      end
      idle_ring(60);
      shift_frame(41'd0, response);
      if (!response[40] || response[39]) begin
        fail($sformatf("after the code write the response is %011x", response));
      end
      code_delay_min = 0;
      code_delay_max = 3;
      expect_register(THRESHOLD, expect_value[THRESHOLD]);
      expect_register(CODE_PTR, 32'h21);
    end

    $display("  code write to a busy page is refused");
    page_busy = 2'b01;
    write_register(CODE_PTR, 32'h05);
    access(1'b1, CODE_DATA, 32'h0000_5555, 1'b0, data, refused);
    if (!refused) begin
      fail("write to a busy page not refused");
    end
    expect_register(CODE_PTR, 32'h05);
    access(1'b0, CODE_DATA, 32'd0, 1'b0, data, refused);
    if (refused || data == 32'h5555) begin
      fail("refused write reached the code store");
    end
    expect_register(CODE_PTR, 32'h06);
    write_register(CODE_PTR, 32'h85);
    access(1'b1, CODE_DATA, 32'h0000_5555, 1'b0, data, refused);
    if (refused) begin
      fail("write to the idle page refused");
    end
    expect_register(CODE_PTR, 32'h86);
    page_busy = 2'b00;
    expect_value[CODE_PTR] = 32'h86;

    $display("  update while the core is in reset");
    begin
      logic [40:0] response;
      rst_n = 1'b0;
      idle_ring(3);
      shift_frame({1'b1, THRESHOLD, 32'h0000_0777}, response);
      update_frame();
      idle_ring(4);
      shift_frame(41'd0, response);
      if (response[39] || !response[37] || response[40]) begin
        fail($sformatf("update during core reset gave response %011x", response));
      end
      rst_n = 1'b1;
      idle_ring(8);
      set_expectations_to_reset();
      count_short = 0;
      count_long = 0;
      count_overrun = 0;
      count_swept = 0;
      check_all_registers();
    end

    $display("  resets of each domain across a transfer");
    for (int step = 0; step < 90; step++) begin
      int victim;
      int offset;
      victim = step % 3;
      offset = $urandom_range(3000, 1500);
      transfer_with_reset(victim, ($urandom_range(2) == 0), offset, $urandom_range(400, 200));
      expect_register(ID, 32'h4853_0100);
    end
    $display("  %0d frames not sent, %0d updated but not made, %0d made",
             outcome_unsent, outcome_lost, outcome_made);

    $display("  ring reset while a code access waits, then a new command");
    code_delay_min = 400;
    code_delay_max = 400;
    write_register(CODE_PTR, 32'h40);
    write_register(THRESHOLD, 32'h0002_2222);
    expect_value[THRESHOLD] = 32'h0002_2222;
    begin
      logic [40:0] response;
      shift_frame({1'b1, CODE_DATA, 32'h0000_C0DE}, response);
      update_frame();
      idle_ring(6);
      reset_domain(1, 250);
      idle_ring(8);
    end
    code_delay_min = 0;
    code_delay_max = 3;
    access(1'b0, THRESHOLD, 32'd0, 1'b1, data, refused);
    if (data != 32'h0002_2222) begin
      fail($sformatf("command after the orphaned code write read %08x", data));
    end
    expect_register(CODE_PTR, 32'h41);
    write_register(CODE_PTR, 32'h40);
    expect_register(CODE_DATA, 32'h0000_C0DE);

    idle_ring(20);
    $display("  %0d accesses, %0d takes, %0d commands at the core, %0d polls while waiting",
             accesses, takes, commands, polls_waited);
    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED with %0d errors", errors);
    end
    $finish;
  end

  // Bound the run time
  initial begin
    #40ms;
    $display("ERROR: time limit reached");
    $display("TEST FAILED");
    $finish;
  end

endmodule
