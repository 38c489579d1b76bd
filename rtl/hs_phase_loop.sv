// Carrier phase loop

module hs_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic [23:0] init_freq,
  input  logic        integrate,
  input  logic        steer,
  input  logic [15:0] phase,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic [23:0] freq
);

  logic signed [23:0] fint;
  logic signed [23:0] phase_scaled;
  logic signed [23:0] shift_in;
  logic [3:0]         shift;
  logic signed [24:0] sum;
  logic signed [23:0] sum_sat;

  // Share one shifter and adder between the integral and the output step
  assign phase_scaled = {phase, 8'd0};
  assign shift = integrate ? ki_shift : kp_shift;
  assign shift_in = phase_scaled >>> shift;
  assign sum = {fint[23], fint} + {shift_in[23], shift_in};

  always_comb begin
    if (sum[24] != sum[23]) begin
      sum_sat = {sum[24], {23{!sum[24]}}};
    end else begin
      sum_sat = sum[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fint <= '0;
      freq <= '0;
    end else if (init) begin
      fint <= init_freq;
    end else if (integrate) begin
      fint <= sum_sat;
    end else if (steer) begin
      freq <= sum_sat;
    end
  end

endmodule
