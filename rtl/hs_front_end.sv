// Front end

module hs_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_valid,
  input  logic        period_strobe,
  input  logic        cfg_capture_enable,
  input  logic [1:0]  cfg_code,
  input  logic        cfg_page,
  input  logic        ring_freq_we,
  input  logic        ring_delay_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ring_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        est_load,
  input  logic [23:0] est_freq,
  input  logic [24:0] est_delay,
  output logic [23:0] shadow_freq,
  output logic [24:0] shadow_delay,
  output logic        fe_valid,
  output logic [15:0] fe_sample,
  output logic        fe_first,
  output logic        fe_strobe,
  output logic        fe_strobe_en,
  output logic [1:0]  fe_code,
  output logic        fe_page,
  output logic [24:0] fe_tau
);

  // Shadow words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_freq <= '0;
    end else if (ring_freq_we) begin
      shadow_freq <= ring_wdata[23:0];
    end else if (est_load) begin
      shadow_freq <= est_freq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_delay <= '0;
    end else if (ring_delay_we) begin
      shadow_delay <= ring_wdata[24:0];
    end else if (est_load) begin
      shadow_delay <= est_delay;
    end
  end

  // Port registers
  logic              a_valid;
  logic              a_strobe;
  logic signed [9:0] a_i;
  logic signed [9:0] a_q;
  logic [3:0]        a_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_strobe <= 1'b0;
    end else begin
      a_valid <= smp_valid;
      a_strobe <= period_strobe;
    end
  end

  // The strobe samples the configuration as it stood before any write in the same cycle
  always_ff @(posedge clk) begin
    a_i <= smp_i;
    a_q <= smp_q;
    a_side <= {cfg_capture_enable, cfg_code, cfg_page};
  end

  // First sample of a period
  logic a_start;
  logic a_first;
  logic armed;

  assign a_start = a_strobe & a_side[3];
  assign a_first = a_valid & (a_start | (armed & ~a_strobe));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (a_strobe) begin
      armed <= a_side[3] & ~a_valid;
    end else if (a_valid) begin
      armed <= 1'b0;
    end
  end

  // Control pipeline
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;
  logic [3:0] strobe_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      strobe_pipe <= '0;
      fe_valid <= 1'b0;
      fe_first <= 1'b0;
      fe_strobe <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], a_valid};
      first_pipe <= {first_pipe[2:0], a_first};
      strobe_pipe <= {strobe_pipe[2:0], a_strobe};
      fe_valid <= valid_pipe[3];
      fe_first <= first_pipe[3];
      fe_strobe <= strobe_pipe[3];
    end
  end

  // Pipeline clock gate
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = a_valid | a_strobe | (|valid_pipe) | (|strobe_pipe);

  hs_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Active words and phase accumulator
  logic [23:0] active_freq;
  logic [24:0] active_delay;
  logic [23:0] theta;
  logic [23:0] freq_used;
  logic [24:0] delay_used;

  assign freq_used = a_first ? shadow_freq : active_freq;
  assign delay_used = a_first ? shadow_delay : active_delay;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_freq <= '0;
      active_delay <= '0;
      theta <= '0;
    end else if (a_valid) begin
      active_freq <= freq_used;
      active_delay <= delay_used;
      theta <= theta + freq_used;
    end
  end

  // Table look-up
  logic signed [9:0] rom_cos;
  logic signed [9:0] rom_sin;

  hs_sincos_rom u_rom (
    .phase     (theta[23:16]),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  logic signed [9:0] b_i;
  logic signed [9:0] b_q;
  logic signed [9:0] b_cos;
  logic signed [9:0] b_sin;
  logic [24:0]       b_tau;
  logic [3:0]        b_side;

  always_ff @(posedge pipe_clk) begin
    b_i <= a_i;
    b_q <= a_q;
    b_cos <= rom_cos;
    b_sin <= rom_sin;
    b_tau <= delay_used;
    b_side <= a_side;
  end

  // Rotation
  logic signed [20:0] c_ri;
  logic signed [20:0] c_rq;
  logic [24:0]        c_tau;
  logic [3:0]         c_side;

  always_ff @(posedge pipe_clk) begin
    c_ri <= b_i * b_cos + b_q * b_sin;
    c_rq <= b_q * b_cos - b_i * b_sin;
    c_tau <= b_tau;
    c_side <= b_side;
  end

  // Difference to the previous sample
  logic signed [20:0] previous_i;
  logic signed [20:0] previous_q;
  logic signed [21:0] d_di;
  logic signed [21:0] d_dq;
  logic signed [20:0] d_ri;
  logic signed [20:0] d_rq;
  logic [24:0]        d_tau;
  logic [3:0]         d_side;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (valid_pipe[1]) begin
      previous_i <= c_ri;
      previous_q <= c_rq;
    end
  end

  always_ff @(posedge pipe_clk) begin
    d_di <= previous_i - c_ri;
    d_dq <= previous_q - c_rq;
    d_ri <= c_ri;
    d_rq <= c_rq;
    d_tau <= c_tau;
    d_side <= c_side;
  end

  // Interpolation
  logic signed [8:0]  mu;
  logic signed [29:0] e_vi;
  logic signed [29:0] e_vq;
  logic [24:0]        e_tau;
  logic [3:0]         e_side;

  assign mu = $signed({1'b0, d_tau[15:8]});

  always_ff @(posedge pipe_clk) begin
    e_vi <= (30'(d_ri) <<< 8) + mu * d_di;
    e_vq <= (30'(d_rq) <<< 8) + mu * d_dq;
    e_tau <= d_tau;
    e_side <= d_side;
  end

  // Rounding half up and saturation
  function automatic logic [7:0] round_sat8(input logic signed [29:0] value);
    logic signed [29:0] rounded;
    rounded = (value + 30'sd262144) >>> 19;
    if (rounded > 30'sd127) begin
      return 8'h7f;
    end
    if (rounded < -30'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  always_ff @(posedge pipe_clk) begin
    fe_sample <= {round_sat8(e_vi), round_sat8(e_vq)};
    fe_tau <= e_tau;
    fe_strobe_en <= e_side[3];
    fe_code <= e_side[2:1];
    fe_page <= e_side[0];
  end

endmodule
