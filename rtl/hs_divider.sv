// Restoring divider

module hs_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [49:0] numer,
  input  logic [31:0] denom,
  output logic        busy,
  output logic [17:0] quotient
);

  logic [32:0] remainder;
  logic [17:0] low_bits;
  logic [31:0] divisor;
  logic [4:0]  count;
  logic        check;
  logic        overflow;
  logic [32:0] trial_in;
  logic [33:0] trial;

  // Share the trial subtraction between the range check and the quotient bits
  assign trial_in = check ? remainder : {remainder[31:0], low_bits[17]};
  assign trial = {1'b0, trial_in} - {2'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      check <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      check <= 1'b1;
      count <= 5'd18;
    end else if (check) begin
      check <= 1'b0;
    end else if (busy) begin
      count <= count - 5'd1;
      if (count == 5'd1) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numer[49:18]};
      low_bits <= numer[17:0];
      divisor <= denom;
      quotient <= '0;
      overflow <= 1'b0;
    end else if (check) begin
      // Saturate when n / 2^18 >= d, which means a quotient of 2^18 or more and includes d = 0
      overflow <= !trial[33];
    end else if (busy) begin
      low_bits <= {low_bits[16:0], 1'b0};
      if (!trial[33]) begin
        remainder <= trial[32:0];
      end else begin
        remainder <= trial_in;
      end
      if (count == 5'd1 && overflow) begin
        quotient <= '1;
      end else begin
        quotient <= {quotient[16:0], !trial[33]};
      end
    end
  end

endmodule
