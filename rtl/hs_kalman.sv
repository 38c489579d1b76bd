// Delay Kalman filter

module hs_kalman (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_en,
  input  logic        init,
  input  logic [24:0] init_tau,
  input  logic [31:0] init_p00,
  input  logic [31:0] init_p11,
  input  logic        predict,
  input  logic [31:0] q0,
  input  logic [31:0] q1,
  input  logic        innovate,
  input  logic [31:0] r,
  input  logic        measure,
  input  logic [18:0] et,
  input  logic [24:0] tau,
  input  logic        gain_sel,
  output logic [49:0] div_numer,
  output logic [31:0] div_denom,
  input  logic [17:0] quotient,
  input  logic        load_k0,
  input  logic        load_k1,
  input  logic        start_u,
  input  logic        start_p00,
  input  logic        start_rho,
  input  logic        start_p11,
  input  logic        start_p01,
  input  logic        finish,
  output logic [24:0] delay
);

  localparam logic [2:0] OP_U = 3'd0;
  localparam logic [2:0] OP_P00 = 3'd1;
  localparam logic [2:0] OP_RHO = 3'd2;
  localparam logic [2:0] OP_P11 = 3'd3;
  localparam logic [2:0] OP_P01 = 3'd4;

  // Hold the filter state
  logic [24:0]        u;
  logic signed [24:0] rho;
  logic [31:0]        p00;
  logic signed [31:0] p01;
  logic [31:0]        p11;

  // Keep the update operands
  logic [31:0]        s;
  logic signed [24:0] y;
  logic [17:0]        k0;
  logic signed [18:0] k1;
  logic [31:0]        p01_magnitude;

  // Saturate 37-bit signed sums
  function automatic logic [31:0] usat32(input logic signed [36:0] value);
    if (value[36]) begin
      return '0;
    end else if (value[35:32] != '0) begin
      return '1;
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic [31:0] sat32(input logic signed [36:0] value);
    if (value[36:31] != '0 && value[36:31] != '1) begin
      return {value[36], {31{!value[36]}}};
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic [24:0] sat25(input logic signed [36:0] value);
    if (value[36:24] != '0 && value[36:24] != '1) begin
      return {value[36], {24{!value[36]}}};
    end else begin
      return value[24:0];
    end
  endfunction

  // Sum the prediction
  logic signed [36:0] p00_predicted;
  logic signed [36:0] p01_predicted;
  logic signed [36:0] p11_predicted;
  logic signed [36:0] s_sum;

  assign p00_predicted = {5'd0, p00} + {{4{p01[31]}}, p01, 1'b0} + {5'd0, p11} + {5'd0, q0};
  assign p01_predicted = {{5{p01[31]}}, p01} + {5'd0, p11};
  assign p11_predicted = {5'd0, p11} + {5'd0, q1};
  assign s_sum = {5'd0, p00} + {5'd0, r};

  // Offer the gain divider operands
  assign p01_magnitude = p01[31] ? 32'd0 - p01 : p01;
  assign div_numer = gain_sel ? {2'd0, p01_magnitude, 16'd0} : {2'd0, p00, 16'd0};
  assign div_denom = s;

  // Issue one 8-bit slice of the wide operand per cycle
  logic       issue_valid;
  logic [1:0] issue_slice;
  logic [2:0] issue_op;
  logic       start_any;
  logic [2:0] start_op;

  assign start_any = start_u | start_p00 | start_rho | start_p11 | start_p01;

  always_comb begin
    if (start_p00) begin
      start_op = OP_P00;
    end else if (start_rho) begin
      start_op = OP_RHO;
    end else if (start_p11) begin
      start_op = OP_P11;
    end else if (start_p01) begin
      start_op = OP_P01;
    end else begin
      start_op = OP_U;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slice <= '0;
      issue_op <= OP_U;
    end else if (start_any) begin
      issue_valid <= 1'b1;
      issue_slice <= '0;
      issue_op <= start_op;
    end else if (issue_valid) begin
      issue_slice <= issue_slice + 2'd1;
      if (issue_slice == 2'd3) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // Select gain and wide operand
  logic signed [18:0] gain_operand;
  logic signed [32:0] wide_operand;
  logic signed [8:0]  slice_operand;

  always_comb begin
    case (issue_op)
      OP_RHO, OP_P11: gain_operand = k1;
      default:        gain_operand = {1'b0, k0};
    endcase
    case (issue_op)
      OP_U, OP_RHO: wide_operand = {{8{y[24]}}, y};
      OP_P00:       wide_operand = {1'b0, p00};
      default:      wide_operand = {p01[31], p01};
    endcase
    case (issue_slice)
      2'd0:    slice_operand = {1'b0, wide_operand[7:0]};
      2'd1:    slice_operand = {1'b0, wide_operand[15:8]};
      2'd2:    slice_operand = {1'b0, wide_operand[23:16]};
      default: slice_operand = wide_operand[32:24];
    endcase
  end

  // Multiply one slice
  logic signed [27:0] product;
  logic               product_valid;
  logic [1:0]         product_slice;
  logic [2:0]         product_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      product <= gain_operand * slice_operand;
      product_slice <= issue_slice;
      product_op <= issue_op;
    end
  end

  // Accumulate to floor(gain * wide / 2^16). The sum is shifted right after each of the
  // two low slices, which drops the low 16 bits and still rounds the whole product down.
  logic signed [35:0] accum;
  logic signed [35:0] product_wide;
  logic signed [35:0] accum_sum;
  logic               accum_done;
  logic [2:0]         accum_op;

  assign product_wide = {{8{product[27]}}, product};

  always_comb begin
    case (product_slice)
      2'd0:    accum_sum = product_wide >>> 8;
      2'd1:    accum_sum = (accum + product_wide) >>> 8;
      2'd2:    accum_sum = accum + product_wide;
      default: accum_sum = accum + (product_wide <<< 8);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_done <= 1'b0;
    end else begin
      accum_done <= product_valid && product_slice == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accum <= accum_sum;
      accum_op <= product_op;
    end
  end

  // Apply the product to its state word
  logic signed [36:0] apply_base;
  logic signed [36:0] apply_sum;
  logic signed [36:0] accum_ext;

  assign accum_ext = {accum[35], accum};

  always_comb begin
    case (accum_op)
      OP_U:    apply_base = {12'd0, u};
      OP_RHO:  apply_base = {{12{rho[24]}}, rho};
      OP_P00:  apply_base = {5'd0, p00};
      OP_P11:  apply_base = {5'd0, p11};
      default: apply_base = {{5{p01[31]}}, p01};
    endcase
    if (accum_op == OP_U || accum_op == OP_RHO) begin
      apply_sum = apply_base + accum_ext;
    end else begin
      apply_sum = apply_base - accum_ext;
    end
  end

  // Update state and working registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u <= '0;
      rho <= '0;
      p00 <= '0;
      p01 <= '0;
      p11 <= '0;
      delay <= '0;
    end else if (init) begin
      u <= init_tau;
      rho <= '0;
      p00 <= init_p00;
      p01 <= '0;
      p11 <= init_p11;
    end else if (update_en) begin
      if (predict) begin
        u <= u + rho;
        p00 <= usat32(p00_predicted);
        p01 <= sat32(p01_predicted);
        p11 <= usat32(p11_predicted);
      end
      if (accum_done) begin
        case (accum_op)
          OP_U:    u <= apply_sum[24:0];
          OP_RHO:  rho <= sat25(apply_sum);
          OP_P00:  p00 <= usat32(apply_sum);
          OP_P11:  p11 <= usat32(apply_sum);
          default: p01 <= sat32(apply_sum);
        endcase
      end
      if (finish) begin
        delay <= u + {rho[23:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (innovate) begin
      s <= usat32(s_sum);
    end
    if (measure) begin
      y <= tau - {{6{et[18]}}, et} - u;
    end
    if (load_k0) begin
      k0 <= quotient;
    end
    if (load_k1) begin
      if (p01 == '0) begin
        k1 <= '0;
      end else if (p01[31]) begin
        k1 <= -{1'b0, quotient};
      end else begin
        k1 <= {1'b0, quotient};
      end
    end
  end

endmodule
