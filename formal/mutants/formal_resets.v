// Ring clock rises of each reset, on the global formal clock

module formal_resets (
  input            ring_clk_rise,
  input            rst_n,
  input            ring_rst_n,
  output reg       core_reset_before,
  output reg       ring_reset_before,
  output reg [2:0] core_reset_rises,
  output reg [2:0] ring_reset_rises
);

  initial begin
    core_reset_before = 1'b0;
    ring_reset_before = 1'b0;
    core_reset_rises = 3'd0;
    ring_reset_rises = 3'd0;
  end

  // Count up to four rises while each reset is low
  always @($global_clock) begin
    core_reset_before <= rst_n;
    ring_reset_before <= ring_rst_n;
    if (rst_n) begin
      core_reset_rises <= 3'd0;
    end else if (ring_clk_rise && core_reset_rises != 3'd4) begin
      core_reset_rises <= core_reset_rises + 3'd1;
    end
    if (ring_rst_n) begin
      ring_reset_rises <= 3'd0;
    end else if (ring_clk_rise && ring_reset_rises != 3'd4) begin
      ring_reset_rises <= ring_reset_rises + 3'd1;
    end
  end

endmodule
