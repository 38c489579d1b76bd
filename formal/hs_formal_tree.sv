// Lag tree proof harness

module hs_formal_tree (
  input  logic         clk,
  input  logic [255:0] row,
  input  logic [15:0]  chips
);

  logic signed [12:0] sum_i;
  logic signed [12:0] sum_q;

  hs_lag_tree u_tree (
    .clk   (clk),
    .row   (row),
    .chips (chips),
    .sum_i (sum_i),
    .sum_q (sum_q)
  );

  // Sum four samples by the correlation formula, chip 1 meaning -1
  function automatic logic signed [10:0] quarter_sum(input logic [255:0] data, input logic [15:0] signs,
                                                     input int quarter, input bit quadrature);
    logic signed [10:0] total;
    logic signed [7:0]  value;
    int                 sample;
    total = 11'sd0;
    for (int lane = 0; lane < 4; lane++) begin
      sample = 4 * quarter + lane;
      value = quadrature ? data[16*sample +: 8] : data[16*sample+8 +: 8];
      total = signs[sample] ? total - 11'(value) : total + 11'(value);
    end
    return total;
  endfunction

  // Follow the formula through the two tree edges
  // The whole-row sum is the sum of the quarter sums, so checking the
  // quarters at edge 1 and the total at edge 2 checks the formula.
  logic signed [10:0] expected_part_i [4];
  logic signed [10:0] expected_part_q [4];
  logic signed [12:0] expected_i;
  logic signed [12:0] expected_q;
  logic [1:0]         age = 2'd0;

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      expected_part_i[quarter] <= quarter_sum(row, chips, quarter, 1'b0);
      expected_part_q[quarter] <= quarter_sum(row, chips, quarter, 1'b1);
    end
    expected_i <= 13'(expected_part_i[0]) + 13'(expected_part_i[1]) + 13'(expected_part_i[2]) + 13'(expected_part_i[3]);
    expected_q <= 13'(expected_part_q[0]) + 13'(expected_part_q[1]) + 13'(expected_part_q[2]) + 13'(expected_part_q[3]);
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age >= 2'd1) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        assert (u_tree.stage_i[quarter] == expected_part_i[quarter]);
        assert (u_tree.stage_q[quarter] == expected_part_q[quarter]);
      end
    end
    if (age >= 2'd2) begin
      assert (sum_i == expected_i);
      assert (sum_q == expected_q);
    end
  end

endmodule
