// Correlator

module hs_correlator #(
  parameter int LAGS = 8,
  parameter int WINDOW = 16 + LAGS - 1,
  parameter bit REPEAT_BROADCAST = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [255:0]      row_data,
  input  logic [WINDOW-1:0] window,
  input  logic              row_valid,
  input  logic              row_first,
  input  logic              row_last,
  input  logic              row_final,
  input  logic [24:0]       swept_tau,
  output logic              acc_done,

  output logic              res_valid,
  output logic [7:0]        res_bin,
  output logic [17:0]       res_i,
  output logic [17:0]       res_q,
  output logic              res_last,
  output logic [24:0]       sweep_tau
);

  localparam int INDEX_BITS = $clog2(LAGS);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(LAGS - 1);

  // Marker bits
  localparam int VALID = 0;
  localparam int FIRST = 1;
  localparam int LAST  = 2;
  localparam int FINAL = 3;

  logic                   gated_clk;
  logic                   gate_enable;

  logic [255:0]           tree_row;
  logic [WINDOW-1:0]      tree_window;
  logic [3:0]             marks_in;
  logic [3:0]             marks_tree;
  logic [3:0]             marks_stage;
  logic [3:0]             marks_sum;

  logic signed [12:0]     tree_i [LAGS];
  logic signed [12:0]     tree_q [LAGS];
  logic signed [17:0]     acc_i [LAGS];
  logic signed [17:0]     acc_q [LAGS];
  logic signed [17:0]     hold_i [LAGS];
  logic signed [17:0]     hold_q [LAGS];

  logic                   hold_load;
  logic                   hold_final;
  logic [7:0]             group_base;
  logic                   drain_busy;
  logic                   drain_phase;
  logic [INDEX_BITS-1:0]  drain_index;
  logic [7:0]             drain_base;
  logic [8:0]             drain_bin;
  logic                   emit;

  assign marks_in = {row_final, row_last, row_first, row_valid};

  // Gate the clock outside the sweep and its drain
  assign gate_enable = marks_in[VALID] || marks_tree[VALID] || marks_stage[VALID] || marks_sum[VALID] || hold_load || drain_busy;

  hs_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Optional repeater on the broadcast
  if (REPEAT_BROADCAST) begin : g_repeat
    always_ff @(posedge gated_clk) begin
      tree_row <= row_data;
      tree_window <= window;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marks_tree <= 4'd0;
      end else begin
        marks_tree <= marks_in;
      end
    end
  end else begin : g_direct
    assign tree_row = row_data;
    assign tree_window = window;
    assign marks_tree = marks_in;
  end

  // Lag trees, edges 3 and 4
  // Lag g*LAGS + lag takes window chips lag' .. lag' + 15, lag' = LAGS - 1 - lag.
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    hs_lag_tree u_tree (
      .clk   (gated_clk),
      .row   (tree_row),
      .chips (tree_window[LAGS-1-lag +: 16]),
      .sum_i (tree_i[lag]),
      .sum_q (tree_q[lag])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_stage <= 4'd0;
      marks_sum <= 4'd0;
    end else begin
      marks_stage <= marks_tree;
      marks_sum <= marks_stage;
    end
  end

  // Accumulate the lags, edge 5
  always_ff @(posedge gated_clk) begin
    if (marks_sum[VALID]) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        if (marks_sum[FIRST]) begin
          acc_i[lag] <= 18'(tree_i[lag]);
          acc_q[lag] <= 18'(tree_q[lag]);
        end else begin
          acc_i[lag] <= acc_i[lag] + 18'(tree_i[lag]);
          acc_q[lag] <= acc_q[lag] + 18'(tree_q[lag]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_load <= 1'b0;
      hold_final <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      hold_load <= marks_sum[VALID] && marks_sum[LAST];
      hold_final <= marks_sum[VALID] && marks_sum[FINAL];
      acc_done <= marks_sum[VALID] && marks_sum[FINAL];
    end
  end

  // Move the group to the holding bank
  always_ff @(posedge gated_clk) begin
    if (hold_load) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        hold_i[lag] <= acc_i[lag];
        hold_q[lag] <= acc_q[lag];
      end
    end
  end

  // Drain one lag every two cycles
  assign drain_bin = {1'b0, drain_base} + 9'(drain_index);
  assign emit = drain_busy && !drain_phase && !drain_bin[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_base <= 8'd0;
      drain_busy <= 1'b0;
      drain_phase <= 1'b0;
      drain_index <= '0;
      drain_base <= 8'd0;
    end else begin
      if (hold_load) begin
        group_base <= hold_final ? 8'd0 : group_base + 8'(LAGS);
        drain_busy <= 1'b1;
        drain_phase <= 1'b0;
        drain_index <= '0;
        drain_base <= group_base;
      end else if (drain_busy) begin
        drain_phase <= !drain_phase;
        if (drain_phase) begin
          if (drain_index == LAST_INDEX) begin
            drain_busy <= 1'b0;
          end else begin
            drain_index <= drain_index + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= emit;
      res_last <= emit && (drain_bin == 9'd255);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_bin <= 8'd0;
      res_i <= 18'd0;
      res_q <= 18'd0;
      sweep_tau <= 25'd0;
    end else if (emit) begin
      res_bin <= drain_bin[7:0];
      res_i <= hold_i[drain_index];
      res_q <= hold_q[drain_index];
      if (drain_bin == 9'd0) begin
        sweep_tau <= swept_tau;
      end
    end
  end

endmodule
