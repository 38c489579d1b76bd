// Steps of the global formal clock

module formal_steps (
  input        clk,
  input        ring_clk,
  output reg   first_step,
  output       ring_clk_rise,
  output reg [1:0] clk_rises
);

  reg clk_before;
  reg ring_clk_before;
  wire clk_rise;

  initial begin
    first_step = 1'b1;
    clk_rises = 2'd0;
  end

  assign clk_rise = clk && !clk_before;
  assign ring_clk_rise = ring_clk && !ring_clk_before;

  // Count the clk rises since the last ring_clk rise, up to 3
  always @($global_clock) begin
    first_step <= 1'b0;
    clk_before <= clk;
    ring_clk_before <= ring_clk;
    if (ring_clk_rise) begin
      clk_rises <= {1'b0, clk_rise};
    end else if (clk_rise && clk_rises != 2'd3) begin
      clk_rises <= clk_rises + 2'd1;
    end
  end

endmodule
