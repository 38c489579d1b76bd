// Register file

module hs_regs #(
  parameter int LAGS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic        cmd_refused,

  output logic        cfg_capture_enable,
  output logic        cfg_est_enable,
  output logic [1:0]  cfg_code,
  output logic        cfg_page,
  output logic [5:0]  cfg_int_len,
  output logic [17:0] cfg_threshold,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [4:0]  cfg_miss_limit,
  output logic [31:0] cfg_q0,
  output logic [31:0] cfg_q1,
  output logic [31:0] cfg_r,
  output logic [31:0] cfg_p0,
  output logic [31:0] cfg_p1,

  output logic        ring_freq_we,
  output logic        ring_delay_we,
  output logic [31:0] ring_wdata,
  input  logic [23:0] shadow_freq,
  input  logic [24:0] shadow_delay,

  input  logic [1:0]  page_idle,
  input  logic        stat_tracking,
  input  logic        stat_lock,
  input  logic [4:0]  stat_misses,
  input  logic [7:0]  stat_bin,
  input  logic        stat_overrun,
  input  logic        stat_short,
  input  logic        stat_long,
  input  logic        stat_swept,
  input  logic [15:0] sweep_cycles_last,
  input  logic [15:0] sweep_cycles_max,
  input  logic [15:0] update_cycles_last,
  input  logic [15:0] update_cycles_max,

  output logic        code_req,
  output logic        code_we,
  output logic [7:0]  code_addr,
  output logic [15:0] code_wdata,
  input  logic        code_ack,
  input  logic [15:0] code_rdata,
  input  logic        code_refused
);

  localparam int GROUPS = (256 + LAGS - 1) / LAGS;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_LOOP      = 8'h04;
  localparam logic [7:0] ADDR_NCO_FREQ  = 8'h05;
  localparam logic [7:0] ADDR_DELAY     = 8'h06;
  localparam logic [7:0] ADDR_KF_Q0     = 8'h07;
  localparam logic [7:0] ADDR_KF_Q1     = 8'h08;
  localparam logic [7:0] ADDR_KF_R      = 8'h09;
  localparam logic [7:0] ADDR_KF_P0     = 8'h0A;
  localparam logic [7:0] ADDR_KF_P1     = 8'h0B;
  localparam logic [7:0] ADDR_UPDATE    = 8'h0C;
  localparam logic [7:0] ADDR_SWEEP     = 8'h0D;
  localparam logic [7:0] ADDR_COUNTS    = 8'h0E;
  localparam logic [7:0] ADDR_GEOMETRY  = 8'h0F;
  localparam logic [7:0] ADDR_CODE_PTR  = 8'h10;
  localparam logic [7:0] ADDR_CODE_DATA = 8'h11;

  localparam logic [31:0] ID_VALUE = 32'h4853_0100;

  // Command sequencing

  logic code_busy;
  logic code_orphan;
  logic pending;
  logic perform;
  logic code_access;
  logic write_access;
  logic code_finish;
  logic report_code;

  // A command can arrive while a code store access is still out only after
  // a reset of the ring crossing. That access is then finished silently and
  // the new command is performed after it.
  assign perform = (cmd_valid | pending) & ~code_busy;
  assign code_access = perform & (cmd_addr == ADDR_CODE_DATA);
  assign write_access = perform & cmd_write & (cmd_addr != ADDR_CODE_DATA);
  assign code_finish = code_busy & code_ack;
  assign report_code = code_finish & ~code_orphan & ~cmd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_busy <= 1'b0;
      code_orphan <= 1'b0;
      pending <= 1'b0;
      code_req <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      code_req <= code_access;
      cmd_done <= (perform & ~code_access) | report_code;
      if (code_access) begin
        code_busy <= 1'b1;
      end else if (code_finish) begin
        code_busy <= 1'b0;
      end
      if (code_finish) begin
        code_orphan <= 1'b0;
      end else if (code_busy & cmd_valid) begin
        code_orphan <= 1'b1;
      end
      if (code_busy & cmd_valid) begin
        pending <= 1'b1;
      end else if (perform) begin
        pending <= 1'b0;
      end
    end
  end

  // Register write decode
  logic write_ctrl;
  logic write_status;
  logic write_threshold;
  logic write_loop;
  logic write_q0;
  logic write_q1;
  logic write_r;
  logic write_p0;
  logic write_p1;
  logic write_code_ptr;

  assign write_ctrl = write_access & (cmd_addr == ADDR_CTRL);
  assign write_status = write_access & (cmd_addr == ADDR_STATUS);
  assign write_threshold = write_access & (cmd_addr == ADDR_THRESHOLD);
  assign write_loop = write_access & (cmd_addr == ADDR_LOOP);
  assign write_q0 = write_access & (cmd_addr == ADDR_KF_Q0);
  assign write_q1 = write_access & (cmd_addr == ADDR_KF_Q1);
  assign write_r = write_access & (cmd_addr == ADDR_KF_R);
  assign write_p0 = write_access & (cmd_addr == ADDR_KF_P0);
  assign write_p1 = write_access & (cmd_addr == ADDR_KF_P1);
  assign write_code_ptr = write_access & (cmd_addr == ADDR_CODE_PTR);

  // Shadow word writes go straight to the front end
  assign ring_freq_we = write_access & (cmd_addr == ADDR_NCO_FREQ);
  assign ring_delay_we = write_access & (cmd_addr == ADDR_DELAY);
  assign ring_wdata = cmd_wdata;

  // Configuration clock gate
  logic config_enable;
  logic config_clk;

  assign config_enable = cmd_valid | pending | code_ack;

  hs_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // Configuration registers
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_capture_enable <= 1'b0;
      cfg_est_enable <= 1'b0;
      cfg_code <= 2'd0;
      cfg_page <= 1'b0;
      cfg_int_len <= 6'd0;
    end else if (write_ctrl) begin
      cfg_capture_enable <= cmd_wdata[0];
      cfg_est_enable <= cmd_wdata[1];
      cfg_code <= cmd_wdata[3:2];
      cfg_page <= cmd_wdata[4];
      cfg_int_len <= cmd_wdata[10:5];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 18'h00400;
    end else if (write_threshold) begin
      cfg_threshold <= cmd_wdata[17:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_kp <= 4'd11;
      cfg_ki <= 4'd15;
      cfg_miss_limit <= 5'd4;
    end else if (write_loop) begin
      cfg_kp <= cmd_wdata[3:0];
      cfg_ki <= cmd_wdata[7:4];
      cfg_miss_limit <= cmd_wdata[12:8];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_q0 <= 32'h0000_0400;
      cfg_q1 <= 32'h0000_0010;
      cfg_r <= 32'h0100_0000;
      cfg_p0 <= 32'h1000_0000;
      cfg_p1 <= 32'h0001_0000;
    end else begin
      if (write_q0) begin
        cfg_q0 <= cmd_wdata;
      end
      if (write_q1) begin
        cfg_q1 <= cmd_wdata;
      end
      if (write_r) begin
        cfg_r <= cmd_wdata;
      end
      if (write_p0) begin
        cfg_p0 <= cmd_wdata;
      end
      if (write_p1) begin
        cfg_p1 <= cmd_wdata;
      end
    end
  end

  // Code store pointer, moved by every performed access
  logic [7:0] code_ptr;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_ptr <= 8'd0;
    end else if (write_code_ptr) begin
      code_ptr <= cmd_wdata[7:0];
    end else if (code_finish & ~code_refused) begin
      code_ptr <= code_ptr + 8'd1;
    end
  end

  // Code store request
  always_ff @(posedge config_clk) begin
    if (code_access) begin
      code_we <= cmd_write;
      code_addr <= code_ptr;
      code_wdata <= cmd_wdata[15:0];
    end
  end

  // Status and counters
  logic       status_enable;
  logic       status_clk;
  logic       overrun_flag;
  logic [7:0] count_short;
  logic [7:0] count_long;
  logic [7:0] count_overrun;
  logic [7:0] count_swept;

  assign status_enable = stat_short | stat_long | stat_swept | stat_overrun | cmd_valid | pending;

  hs_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_enable),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  // A new overrun wins over a clear in the same cycle
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else if (stat_overrun) begin
      overrun_flag <= 1'b1;
    end else if (write_status & cmd_wdata[4]) begin
      overrun_flag <= 1'b0;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_short <= 8'd0;
      count_long <= 8'd0;
      count_overrun <= 8'd0;
      count_swept <= 8'd0;
    end else begin
      count_short <= count_short + {7'd0, stat_short};
      count_long <= count_long + {7'd0, stat_long};
      count_overrun <= count_overrun + {7'd0, stat_overrun};
      count_swept <= count_swept + {7'd0, stat_swept};
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (cmd_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {21'd0, cfg_int_len, cfg_page, cfg_code, cfg_est_enable, cfg_capture_enable};
      ADDR_STATUS:    read_value = {8'd0, stat_bin, 3'd0, stat_misses, 3'd0, overrun_flag, stat_lock, stat_tracking, page_idle};
      ADDR_THRESHOLD: read_value = {14'd0, cfg_threshold};
      ADDR_LOOP:      read_value = {19'd0, cfg_miss_limit, cfg_ki, cfg_kp};
      ADDR_NCO_FREQ:  read_value = {8'd0, shadow_freq};
      ADDR_DELAY:     read_value = {7'd0, shadow_delay};
      ADDR_KF_Q0:     read_value = cfg_q0;
      ADDR_KF_Q1:     read_value = cfg_q1;
      ADDR_KF_R:      read_value = cfg_r;
      ADDR_KF_P0:     read_value = cfg_p0;
      ADDR_KF_P1:     read_value = cfg_p1;
      ADDR_UPDATE:    read_value = {update_cycles_max, update_cycles_last};
      ADDR_SWEEP:     read_value = {sweep_cycles_max, sweep_cycles_last};
      ADDR_COUNTS:    read_value = {count_swept, count_overrun, count_long, count_short};
      ADDR_GEOMETRY:  read_value = {16'd0, 8'(LAGS), 8'(GROUPS)};
      ADDR_CODE_PTR:  read_value = {24'd0, code_ptr};
      default:        read_value = 32'd0;
    endcase
  end

  // Response data
  always_ff @(posedge config_clk) begin
    if (perform & ~code_access) begin
      cmd_rdata <= cmd_write ? 32'd0 : read_value;
      cmd_refused <= 1'b0;
    end else if (report_code) begin
      cmd_rdata <= code_we ? 32'd0 : {16'd0, code_rdata};
      cmd_refused <= code_refused;
    end
  end

endmodule
