// Read pipeline proof harness

module hs_formal_top #(
  parameter int LAGS = 8,
  parameter bit REPEAT_BROADCAST = 1'b0,
  parameter int CHECK_EDGES = REPEAT_BROADCAST ? 6 : 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [15:0] fe_sample,
  input  logic        fe_first,
  input  logic        fe_strobe,
  input  logic        fe_strobe_en,
  input  logic [1:0]  fe_code,
  input  logic        fe_page,
  input  logic [24:0] fe_tau,
  input  logic        code_req,
  input  logic        code_we,
  input  logic [7:0]  code_addr,
  input  logic [15:0] code_wdata,
  input  logic        sync_valid
);

  localparam int WINDOW = 16 + LAGS - 1;
  localparam int BOUND = 6;

  if (CHECK_EDGES > BOUND) begin : g_bound_check
    $error("the read pipeline may take at most 6 edges");
  end

  // Memory contents, constant and chosen by the solver
  logic [63:0] bank_seed;
  logic [15:0] code_seed;

  always_ff @(posedge clk) begin
    bank_seed <= bank_seed;
    code_seed <= code_seed;
  end

  function automatic logic [255:0] bank_row(input logic [5:0] address);
    return {4{bank_seed ^ {8{address, 2'b10}}}};
  endfunction

  // Units under proof
  logic              sample_we;
  logic [3:0]        sample_lane;
  logic              hold_load;
  logic              bank_men;
  logic              bank_wen;
  logic              bank_ren;
  logic [5:0]        bank_addr;
  logic              row_issue;
  logic              row_issue_last;
  logic              row_issue_final;
  logic              sweep_issuing;
  logic              prime_req;
  logic              prime_page;
  logic [1:0]        prime_code;
  logic [8:0]        prime_shift;
  logic              primed;
  logic [1:0]        page_busy;
  logic              row_valid;
  logic              row_first;
  logic              row_last;
  logic              row_final;
  logic [24:0]       swept_tau;
  logic              acc_done;
  logic [1:0]        page_idle;
  logic              stat_short;
  logic              stat_long;
  logic              stat_swept;
  logic [15:0]       sweep_cycles_last;
  logic [15:0]       sweep_cycles_max;
  logic [15:0]       update_cycles_last;
  logic [15:0]       update_cycles_max;
  logic [255:0]      row_data;
  logic [WINDOW-1:0] window;
  logic              code_ack;
  logic [15:0]       code_rdata;
  logic              code_refused;
  logic              res_valid;
  logic [7:0]        res_bin;
  logic [17:0]       res_i;
  logic [17:0]       res_q;
  logic              res_last;
  logic [24:0]       sweep_tau;

  hs_sweep_ctrl #(.LAGS(LAGS)) u_sweep_ctrl (
    .clk(clk), .rst_n(rst_n),
    .fe_valid(fe_valid), .fe_first(fe_first), .fe_strobe(fe_strobe), .fe_strobe_en(fe_strobe_en),
    .fe_code(fe_code), .fe_page(fe_page), .fe_tau(fe_tau),
    .sample_we(sample_we), .sample_lane(sample_lane), .hold_load(hold_load),
    .bank_men(bank_men), .bank_wen(bank_wen), .bank_ren(bank_ren), .bank_addr(bank_addr),
    .row_issue(row_issue), .row_issue_last(row_issue_last), .row_issue_final(row_issue_final),
    .sweep_issuing(sweep_issuing), .prime_req(prime_req), .prime_page(prime_page),
    .prime_code(prime_code), .prime_shift(prime_shift), .primed(primed), .page_busy(page_busy),
    .row_valid(row_valid), .row_first(row_first), .row_last(row_last), .row_final(row_final),
    .swept_tau(swept_tau), .acc_done(acc_done), .sync_valid(sync_valid),
    .page_idle(page_idle), .stat_short(stat_short), .stat_long(stat_long), .stat_swept(stat_swept),
    .sweep_cycles_last(sweep_cycles_last), .sweep_cycles_max(sweep_cycles_max),
    .update_cycles_last(update_cycles_last), .update_cycles_max(update_cycles_max)
  );

  hs_sample_buffer u_sample_buffer (
    .clk(clk), .sample_we(sample_we), .sample_lane(sample_lane), .sample(fe_sample),
    .hold_load(hold_load), .bank_men(bank_men), .bank_wen(bank_wen), .bank_ren(bank_ren),
    .bank_addr(bank_addr), .row_data(row_data)
  );

  hs_code_store #(.LAGS(LAGS)) u_code_store (
    .clk(clk), .rst_n(rst_n),
    .row_issue(row_issue), .row_issue_last(row_issue_last), .row_issue_final(row_issue_final),
    .sweep_issuing(sweep_issuing), .prime_req(prime_req), .prime_page(prime_page),
    .prime_code(prime_code), .prime_shift(prime_shift), .primed(primed), .page_busy(page_busy),
    .window(window), .code_req(code_req), .code_we(code_we), .code_addr(code_addr),
    .code_wdata(code_wdata), .code_ack(code_ack), .code_rdata(code_rdata), .code_refused(code_refused)
  );

  hs_correlator #(.LAGS(LAGS), .REPEAT_BROADCAST(REPEAT_BROADCAST)) u_correlator (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .row_data(row_data), .window(window), .row_valid(row_valid), .row_first(row_first),
    .row_last(row_last), .row_final(row_final), .swept_tau(swept_tau), .acc_done(acc_done),
    .res_valid(res_valid), .res_bin(res_bin), .res_i(res_i), .res_q(res_q), .res_last(res_last),
    .sweep_tau(sweep_tau)
  );

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // Record each read address load and what it will meet
  // Entry m - 1 holds the value of m cycles ago. The record starts empty,
  // so the pipeline lemmas hold from the reset cycle on.
  logic [BOUND-1:0]   issued_history = '0;
  logic [5:0]         address_history [BOUND];
  logic signed [17:0] previous_i [LAGS];
  logic signed [17:0] previous_q [LAGS];
  logic               checking = 1'b0;

  always_ff @(posedge clk) begin
    issued_history <= {issued_history[BOUND-2:0], bank_men && bank_ren && !bank_wen};
    address_history[0] <= bank_addr;
    for (int back = 1; back < BOUND; back++) begin
      address_history[back] <= address_history[back-1];
    end
    for (int lag = 0; lag < LAGS; lag++) begin
      previous_i[lag] <= u_correlator.acc_i[lag];
      previous_q[lag] <= u_correlator.acc_q[lag];
    end
    checking <= 1'b1;
  end

  // Record the window and the tree sums
  logic [WINDOW-1:0]  window_history [BOUND];
  logic signed [12:0] tree_i_previous [LAGS];
  logic signed [12:0] tree_q_previous [LAGS];

  always_ff @(posedge clk) begin
    window_history[0] <= window;
    for (int back = 1; back < BOUND; back++) begin
      window_history[back] <= window_history[back-1];
    end
    for (int lag = 0; lag < LAGS; lag++) begin
      tree_i_previous[lag] <= u_correlator.tree_i[lag];
      tree_q_previous[lag] <= u_correlator.tree_q[lag];
    end
  end

  logic issued;
  logic first_row;

  assign issued = issued_history[CHECK_EDGES-1];
  assign first_row = (address_history[CHECK_EDGES-1][4:0] == 5'd0);

  // Check the tree inputs at edge 3, or edge 4 behind the repeater
  // The trees then hold the row's sums two edges later, which the lag
  // tree proof shows against the correlation formula.
  always_comb begin
    if (issued_history[1 + REPEAT_BROADCAST]) begin
      assert (u_correlator.tree_row == bank_row(address_history[1 + REPEAT_BROADCAST]));
      assert (u_correlator.tree_window == (REPEAT_BROADCAST ? window_history[0] : window));
    end
  end

  // Check the update CHECK_EDGES edges after the address load
  // Every lag must add the sums that its tree held in the cycle before,
  // and no lag may change when no address was loaded.
  always_comb begin
    if (checking) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        if (issued) begin
          assert (u_correlator.acc_i[lag] == (first_row ? 18'sd0 : previous_i[lag]) + 18'(tree_i_previous[lag]));
          assert (u_correlator.acc_q[lag] == (first_row ? 18'sd0 : previous_q[lag]) + 18'(tree_q_previous[lag]));
        end else begin
          assert (u_correlator.acc_i[lag] == previous_i[lag]);
          assert (u_correlator.acc_q[lag] == previous_q[lag]);
        end
      end
    end
  end

  // Pin the markers and the read path to the record of loads
  // These close the proof by short induction.
  always_comb begin
    assert (u_sweep_ctrl.marks_addr[0] == (bank_men && bank_ren && !bank_wen));
    assert (u_sweep_ctrl.marks_addr[1] == (bank_men && bank_ren && !bank_wen && (bank_addr[4:0] == 5'd0)));
    assert (u_sweep_ctrl.marks_sram[0] == issued_history[0]);
    assert (u_sweep_ctrl.marks_sram[1] == (issued_history[0] && (address_history[0][4:0] == 5'd0)));
    assert (row_valid == issued_history[1]);
    assert (row_first == (issued_history[1] && (address_history[1][4:0] == 5'd0)));
    assert (u_correlator.marks_stage[0] == issued_history[2 + REPEAT_BROADCAST]);
    assert (u_correlator.marks_sum[0] == issued_history[3 + REPEAT_BROADCAST]);
    assert (u_correlator.marks_stage[1] == (issued_history[2 + REPEAT_BROADCAST] && (address_history[2 + REPEAT_BROADCAST][4:0] == 5'd0)));
    assert (u_correlator.marks_sum[1] == (issued_history[3 + REPEAT_BROADCAST] && (address_history[3 + REPEAT_BROADCAST][4:0] == 5'd0)));
    if (issued_history[0]) begin
      assert (u_sample_buffer.bank_dout[0] == bank_row(address_history[0])[63:0]);
      assert (u_sample_buffer.bank_dout[1] == bank_row(address_history[0])[127:64]);
      assert (u_sample_buffer.bank_dout[2] == bank_row(address_history[0])[191:128]);
      assert (u_sample_buffer.bank_dout[3] == bank_row(address_history[0])[255:192]);
    end
    if (issued_history[1]) begin
      assert (row_data == bank_row(address_history[1]));
    end
  end

  // Check the clock gate passes every edge after the read registers
  always_comb begin
    for (int back = 2; back < CHECK_EDGES; back++) begin
      if (issued_history[back-1]) begin
        assert (u_correlator.gate_enable);
      end
    end
  end

endmodule
