// Drift estimator

module hs_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [7:0]  res_bin,
  input  logic [17:0] res_i,
  input  logic [17:0] res_q,
  input  logic        res_last,
  input  logic [24:0] sweep_tau,
  input  logic        cfg_est_enable,
  input  logic [17:0] cfg_threshold,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [4:0]  cfg_miss_limit,
  input  logic [31:0] cfg_q0,
  input  logic [31:0] cfg_q1,
  input  logic [31:0] cfg_r,
  input  logic [31:0] cfg_p0,
  input  logic [31:0] cfg_p1,
  input  logic [23:0] shadow_freq,
  input  logic [24:0] shadow_delay,
  output logic        est_load,
  output logic [23:0] est_freq,
  output logic [24:0] est_delay,
  output logic        sync_valid,
  output logic [63:0] sync_word,
  output logic        stat_tracking,
  output logic        stat_lock,
  output logic [4:0]  stat_misses,
  output logic [7:0]  stat_bin
);

  // Schedule the update in cycles after the last magnitude
  localparam logic [6:0] STEP_DECIDE = 7'd0;
  localparam logic [6:0] STEP_PREDICT = 7'd1;
  localparam logic [6:0] STEP_INNOVATE = 7'd2;
  localparam logic [6:0] STEP_INTEGRATE = 7'd16;
  localparam logic [6:0] STEP_STEER = 7'd17;
  localparam logic [6:0] STEP_GAIN0 = 7'd20;
  localparam logic [6:0] STEP_MEASURE = 7'd21;
  localparam logic [6:0] STEP_GAIN1 = 7'd40;
  localparam logic [6:0] STEP_MUL_U = 7'd41;
  localparam logic [6:0] STEP_MUL_P00 = 7'd45;
  localparam logic [6:0] STEP_LOAD_K1 = 7'd60;
  localparam logic [6:0] STEP_MUL_RHO = 7'd61;
  localparam logic [6:0] STEP_MUL_P11 = 7'd65;
  localparam logic [6:0] STEP_FINISH = 7'd68;
  localparam logic [6:0] STEP_MUL_P01 = 7'd69;
  localparam logic [6:0] STEP_LOAD = 7'd74;
  localparam logic [6:0] STEP_COMMIT = 7'd75;

  logic       gclk;
  logic       busy;
  logic [6:0] step;

  // Pipeline the result stream
  logic        mag_in_valid;
  logic [17:0] abs_i;
  logic [17:0] abs_q;
  logic [7:0]  abs_bin;
  logic        abs_last;
  logic        mag_valid;
  logic [17:0] mag;
  logic [7:0]  mag_bin;
  logic        mag_last;

  // Clock only while results stream in or an update runs
  hs_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (res_valid | mag_in_valid | mag_valid | busy | sync_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Hold the tracking state
  logic       tracking;
  logic [7:0] track_bin;
  logic [7:0] early_bin;
  logic [7:0] late_bin;
  logic [4:0] misses;
  logic [7:0] seq;

  assign early_bin = track_bin - 8'd1;
  assign late_bin = track_bin + 8'd1;

  // Take absolute values
  logic [17:0] res_i_abs;
  logic [17:0] res_q_abs;

  assign res_i_abs = res_i[17] ? 18'd0 - res_i : res_i;
  assign res_q_abs = res_q[17] ? 18'd0 - res_q : res_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag_in_valid <= 1'b0;
      mag_valid <= 1'b0;
    end else begin
      mag_in_valid <= res_valid;
      mag_valid <= mag_in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (res_valid) begin
      abs_i <= res_i_abs;
      abs_q <= res_q_abs;
      abs_bin <= res_bin;
      abs_last <= res_last;
    end
  end

  // Capture the prompt at the tracked bin
  logic [17:0] prompt_i;
  logic [17:0] prompt_q;

  always_ff @(posedge gclk) begin
    if (res_valid && res_bin == track_bin) begin
      prompt_i <= res_i;
      prompt_q <= res_q;
    end
  end

  // Form the magnitude
  logic [17:0] mag_max;
  logic [17:0] mag_half;

  assign mag_max = abs_i > abs_q ? abs_i : abs_q;
  assign mag_half = (abs_i > abs_q ? abs_q : abs_i) >> 1;

  always_ff @(posedge gclk) begin
    if (mag_in_valid) begin
      mag <= mag_max + mag_half;
      mag_bin <= abs_bin;
      mag_last <= abs_last;
    end
  end

  // Search the peak and capture early, middle and late
  logic [17:0] peak_mag;
  logic [7:0]  peak_bin;
  logic [17:0] early;
  logic [17:0] middle;
  logic [17:0] late;

  always_ff @(posedge gclk) begin
    if (mag_valid) begin
      if (mag_bin == 8'd0 || mag > peak_mag) begin
        peak_mag <= mag;
        peak_bin <= mag_bin;
      end
      if (mag_bin == early_bin) begin
        early <= mag;
      end
      if (mag_bin == track_bin) begin
        middle <= mag;
      end
      if (mag_bin == late_bin) begin
        late <= mag;
      end
    end
  end

  // Step through the update
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (mag_valid && mag_last) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 7'd1;
      if (step == STEP_COMMIT) begin
        busy <= 1'b0;
      end
    end
  end

  logic at_decide;
  logic at_commit;

  assign at_decide = busy && step == STEP_DECIDE;
  assign at_commit = busy && step == STEP_COMMIT;

  // Decide on the guard and the acquisition peak
  logic [19:0] sum_eml;
  logic        guard;
  logic        acquire_now;
  logic        update_run;
  logic        acquire;
  logic        enable_latched;
  logic [24:0] tau;

  assign sum_eml = {2'd0, early} + {2'd0, middle} + {2'd0, late};
  assign guard = middle > cfg_threshold && sum_eml != '0;
  assign acquire_now = cfg_est_enable && peak_mag > cfg_threshold && peak_bin != 8'd0 && peak_bin != 8'd255;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      update_run <= 1'b0;
      acquire <= 1'b0;
      enable_latched <= 1'b0;
    end else if (at_decide) begin
      update_run <= tracking && guard;
      acquire <= !tracking && acquire_now;
      enable_latched <= cfg_est_enable;
    end
  end

  // Prepare the discriminator operands
  logic        late_first;
  logic [17:0] num_magnitude;
  logic        et_negative;
  logic        et_zero;

  assign late_first = late >= early;
  assign num_magnitude = late_first ? late - early : early - late;

  always_ff @(posedge gclk) begin
    if (at_decide) begin
      tau <= sweep_tau;
      et_negative <= !late_first;
      et_zero <= late == early;
    end
  end

  // Share the divider, discriminator first, then the two gains
  logic        div_start;
  logic [49:0] div_numer;
  logic [31:0] div_denom;
  logic [49:0] gain_numer;
  logic [31:0] gain_denom;
  logic [17:0] quotient;
  logic        div_busy;

  assign div_start = busy && (step == STEP_DECIDE || step == STEP_GAIN0 || step == STEP_GAIN1);
  assign div_numer = at_decide ? {16'd0, num_magnitude, 16'd0} : gain_numer;
  assign div_denom = at_decide ? {12'd0, sum_eml} : gain_denom;

  hs_divider u_divider (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (div_start),
    .numer    (div_numer),
    .denom    (div_denom),
    .busy     (div_busy),
    .quotient (quotient)
  );

  // Sign the timing error, in samples times 2^16
  logic [18:0] et;

  always_ff @(posedge gclk) begin
    if (busy && step == STEP_GAIN0) begin
      if (et_zero) begin
        et <= '0;
      end else if (et_negative) begin
        et <= -{1'b0, quotient};
      end else begin
        et <= {1'b0, quotient};
      end
    end
  end

  // Measure the prompt phase
  logic [15:0] phase;
  logic        cordic_busy;

  hs_cordic u_cordic (
    .clk   (gclk),
    .rst_n (rst_n),
    .start (at_decide),
    .in_i  (prompt_i),
    .in_q  (prompt_q),
    .busy  (cordic_busy),
    .phase (phase)
  );

  // Steer the NCO word
  hs_phase_loop u_phase_loop (
    .clk       (gclk),
    .rst_n     (rst_n),
    .init      (at_commit && acquire),
    .init_freq (shadow_freq),
    .integrate (busy && update_run && step == STEP_INTEGRATE),
    .steer     (busy && update_run && step == STEP_STEER),
    .phase     (phase),
    .kp_shift  (cfg_kp),
    .ki_shift  (cfg_ki),
    .freq      (est_freq)
  );

  // Filter the delay
  hs_kalman u_kalman (
    .clk       (gclk),
    .rst_n     (rst_n),
    .update_en (update_run),
    .init      (at_commit && acquire),
    .init_tau  (tau),
    .init_p00  (cfg_p0),
    .init_p11  (cfg_p1),
    .predict   (busy && step == STEP_PREDICT),
    .q0        (cfg_q0),
    .q1        (cfg_q1),
    .innovate  (busy && step == STEP_INNOVATE),
    .r         (cfg_r),
    .measure   (busy && step == STEP_MEASURE),
    .et        (et),
    .tau       (tau),
    .gain_sel  (step >= STEP_GAIN1),
    .div_numer (gain_numer),
    .div_denom (gain_denom),
    .quotient  (quotient),
    .load_k0   (busy && step == STEP_GAIN1),
    .load_k1   (busy && step == STEP_LOAD_K1),
    .start_u   (busy && step == STEP_MUL_U),
    .start_p00 (busy && step == STEP_MUL_P00),
    .start_rho (busy && step == STEP_MUL_RHO),
    .start_p11 (busy && step == STEP_MUL_P11),
    .start_p01 (busy && step == STEP_MUL_P01),
    .finish    (busy && step == STEP_FINISH),
    .delay     (est_delay)
  );

  // Work out the tracking state after this period
  logic [4:0] misses_next;
  logic [4:0] miss_limit;
  logic       tracking_next;
  logic [7:0] bin_next;
  logic [7:0] bin_field;
  logic       lock;

  assign miss_limit = cfg_miss_limit == '0 ? 5'd1 : cfg_miss_limit;
  assign lock = update_run;

  always_comb begin
    misses_next = misses;
    tracking_next = tracking;
    bin_next = track_bin;
    if (acquire) begin
      misses_next = '0;
      tracking_next = 1'b1;
      bin_next = peak_bin;
    end else if (tracking) begin
      if (update_run) begin
        misses_next = '0;
      end else begin
        if (misses != 5'd31) begin
          misses_next = misses + 5'd1;
        end
        if (misses_next >= miss_limit) begin
          tracking_next = 1'b0;
        end
      end
      if (!enable_latched) begin
        tracking_next = 1'b0;
      end
    end
    bin_field = tracking_next ? bin_next : peak_bin;
  end

  // Commit state and sync word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      track_bin <= '0;
      misses <= '0;
      seq <= '0;
      est_load <= 1'b0;
      sync_valid <= 1'b0;
      sync_word <= '0;
      stat_lock <= 1'b0;
      stat_bin <= '0;
    end else begin
      est_load <= busy && step == STEP_LOAD && update_run;
      sync_valid <= at_commit;
      if (at_commit) begin
        tracking <= tracking_next;
        track_bin <= bin_next;
        misses <= misses_next;
        seq <= seq + 8'd1;
        stat_lock <= lock;
        stat_bin <= bin_field;
        sync_word <= {lock, tracking_next, bin_field, lock ? phase : 16'd0, seq, misses_next,
                      lock ? est_delay : shadow_delay};
      end
    end
  end

  assign stat_tracking = tracking;
  assign stat_misses = misses;

`ifndef SYNTHESIS
  // Check the fixed schedule against the unit latencies
  always_ff @(posedge gclk) begin
    if (rst_n && busy && step == STEP_INTEGRATE) begin
      assert (!cordic_busy);
    end
    if (rst_n && busy && (step == STEP_GAIN0 || step == STEP_GAIN1 || step == STEP_LOAD_K1)) begin
      assert (!div_busy);
    end
  end
`endif

endmodule
