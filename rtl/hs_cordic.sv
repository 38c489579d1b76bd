// Prompt phase CORDIC

module hs_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  output logic        busy,
  output logic [15:0] phase
);

  logic signed [20:0] x;
  logic signed [20:0] y;
  logic [3:0]         iteration;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic [15:0]        angle;
  logic signed [20:0] start_i;
  logic signed [20:0] start_q;

  // Look up the arctangent, in turns times 2^16
  always_comb begin
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  assign start_i = {{3{in_i[17]}}, in_i};
  assign start_q = {{3{in_q[17]}}, in_q};
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      busy <= 1'b1;
      iteration <= '0;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
      if (iteration == 4'd14) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      // Fold the left half plane onto the right one
      if (in_i[17]) begin
        x <= -start_i;
        y <= -start_q;
        phase <= 16'h8000;
      end else begin
        x <= start_i;
        y <= start_q;
        phase <= '0;
      end
    end else if (busy) begin
      if (!y[20]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        phase <= phase + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        phase <= phase - angle;
      end
    end
  end

endmodule
