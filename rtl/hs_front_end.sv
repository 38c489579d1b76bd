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

  // First sample of a period, decided at the port
  logic port_first;
  logic armed;

  assign port_first = smp_valid & ((period_strobe & cfg_capture_enable) | (armed & ~period_strobe));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (period_strobe) begin
      armed <= cfg_capture_enable & ~smp_valid;
    end else if (smp_valid) begin
      armed <= 1'b0;
    end
  end

  // Control pipeline
  logic       a_valid;
  logic       a_first;
  logic       a_strobe;
  logic [4:0] valid_pipe;
  logic [4:0] first_pipe;
  logic [4:0] strobe_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_strobe <= 1'b0;
      valid_pipe <= '0;
      first_pipe <= '0;
      strobe_pipe <= '0;
    end else begin
      a_valid <= smp_valid;
      a_first <= port_first;
      a_strobe <= period_strobe;
      valid_pipe <= {valid_pipe[3:0], a_valid};
      first_pipe <= {first_pipe[3:0], a_first};
      strobe_pipe <= {strobe_pipe[3:0], a_strobe};
    end
  end

  assign fe_valid = valid_pipe[4];
  assign fe_first = first_pipe[4];
  assign fe_strobe = strobe_pipe[4];

  // Pipeline clock gate
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = smp_valid | period_strobe | a_valid | a_strobe | (|valid_pipe[3:0]) | (|strobe_pipe[3:0]);

  hs_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Port registers
  logic signed [9:0] a_i;
  logic signed [9:0] a_q;
  logic [3:0]        a_side;

  // The strobe samples the configuration as it stood before any write in the same cycle
  always_ff @(posedge pipe_clk) begin
    a_i <= smp_i;
    a_q <= smp_q;
    a_side <= {cfg_capture_enable, cfg_code, cfg_page};
  end

  // Active words, loaded from the shadows with the first sample of a period
  logic [23:0] active_freq;
  logic [24:0] active_delay;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_freq <= '0;
      active_delay <= '0;
    end else if (port_first) begin
      active_freq <= shadow_freq;
      active_delay <= shadow_delay;
    end
  end

  // Phase accumulator
  logic [23:0] theta;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (a_valid) begin
      theta <= theta + active_freq;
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
    b_tau <= active_delay;
    b_side <= a_side;
  end

  // Rotation products
  logic signed [18:0] c_i_cos;
  logic signed [18:0] c_q_sin;
  logic signed [18:0] c_q_cos;
  logic signed [18:0] c_i_sin;
  logic [24:0]        c_tau;
  logic [3:0]         c_side;

  always_ff @(posedge pipe_clk) begin
    c_i_cos <= b_i * b_cos;
    c_q_sin <= b_q * b_sin;
    c_q_cos <= b_q * b_cos;
    c_i_sin <= b_i * b_sin;
    c_tau <= b_tau;
    c_side <= b_side;
  end

  // Rotated sample and its difference to the previous one
  logic signed [20:0] rotated_i;
  logic signed [20:0] rotated_q;
  logic signed [20:0] previous_i;
  logic signed [20:0] previous_q;
  logic signed [21:0] d_di;
  logic signed [21:0] d_dq;
  logic signed [20:0] d_ri;
  logic signed [20:0] d_rq;
  logic [24:0]        d_tau;
  logic [3:0]         d_side;

  assign rotated_i = 21'(c_i_cos) + 21'(c_q_sin);
  assign rotated_q = 21'(c_q_cos) - 21'(c_i_sin);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (valid_pipe[1]) begin
      previous_i <= rotated_i;
      previous_q <= rotated_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    d_di <= 22'(previous_i) - 22'(c_i_cos) - 22'(c_q_sin);
    d_dq <= 22'(previous_q) - 22'(c_q_cos) + 22'(c_i_sin);
    d_ri <= rotated_i;
    d_rq <= rotated_q;
    d_tau <= c_tau;
    d_side <= c_side;
  end

  // Interpolation products, one for each half of mu
  logic signed [4:0]  mu_low;
  logic signed [4:0]  mu_high;
  logic signed [25:0] e_pi_low;
  logic signed [25:0] e_pi_high;
  logic signed [25:0] e_pq_low;
  logic signed [25:0] e_pq_high;
  logic signed [20:0] e_ri;
  logic signed [20:0] e_rq;
  logic [24:0]        e_tau;
  logic [3:0]         e_side;

  assign mu_low = $signed({1'b0, d_tau[11:8]});
  assign mu_high = $signed({1'b0, d_tau[15:12]});

  always_ff @(posedge pipe_clk) begin
    e_pi_low <= mu_low * d_di;
    e_pi_high <= mu_high * d_di;
    e_pq_low <= mu_low * d_dq;
    e_pq_high <= mu_high * d_dq;
    e_ri <= d_ri;
    e_rq <= d_rq;
    e_tau <= d_tau;
    e_side <= d_side;
  end

  // Sum, rounding half up and saturation
  function automatic logic [7:0] round_sat8(input logic signed [20:0] rotated,
                                            input logic signed [25:0] product_low,
                                            input logic signed [25:0] product_high);
    logic signed [29:0] rounded;
    rounded = ((30'(rotated) <<< 8) + (30'(product_high) <<< 4) + 30'(product_low) + 30'sd262144) >>> 19;
    if (rounded > 30'sd127) begin
      return 8'h7f;
    end
    if (rounded < -30'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  always_ff @(posedge pipe_clk) begin
    fe_sample <= {round_sat8(e_ri, e_pi_low, e_pi_high), round_sat8(e_rq, e_pq_low, e_pq_high)};
    fe_tau <= e_tau;
    fe_strobe_en <= e_side[3];
    fe_code <= e_side[2:1];
    fe_page <= e_side[0];
  end

endmodule
