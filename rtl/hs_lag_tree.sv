// Lag tree

module hs_lag_tree (
  input  logic               clk,
  input  logic [255:0]       row,
  input  logic [15:0]        chips,
  output logic signed [12:0] sum_i,
  output logic signed [12:0] sum_q
);

  logic signed [10:0] part_i [4];
  logic signed [10:0] part_q [4];
  logic signed [10:0] stage_i [4];
  logic signed [10:0] stage_q [4];

  // Negate by chip and compress each quarter
  // A chip of 1 inverts the sample, and the missing +1 of each negation
  // enters the same sum as a count.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      part_i[quarter] = 11'(chips[4*quarter]) + 11'(chips[4*quarter+1]) + 11'(chips[4*quarter+2]) + 11'(chips[4*quarter+3]);
      part_q[quarter] = part_i[quarter];
      for (int lane = 0; lane < 4; lane++) begin
        part_i[quarter] = part_i[quarter] + 11'(signed'(row[64*quarter+16*lane+8 +: 8] ^ {8{chips[4*quarter+lane]}}));
        part_q[quarter] = part_q[quarter] + 11'(signed'(row[64*quarter+16*lane +: 8] ^ {8{chips[4*quarter+lane]}}));
      end
    end
  end

  // Tree stage register, edge 3
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      stage_i[quarter] <= part_i[quarter];
      stage_q[quarter] <= part_q[quarter];
    end
  end

  // Finish the sum, edge 4
  always_ff @(posedge clk) begin
    sum_i <= 13'(stage_i[0]) + 13'(stage_i[1]) + 13'(stage_i[2]) + 13'(stage_i[3]);
    sum_q <= 13'(stage_q[0]) + 13'(stage_q[1]) + 13'(stage_q[2]) + 13'(stage_q[3]);
  end

endmodule
