// Sweep control

module hs_sweep_ctrl #(
  parameter int LAGS = 8,
  parameter int GROUPS = (256 + LAGS - 1) / LAGS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic        fe_strobe,
  input  logic        fe_strobe_en,
  input  logic [1:0]  fe_code,
  input  logic        fe_page,
  input  logic [24:0] fe_tau,

  output logic        sample_we,
  output logic [3:0]  sample_lane,
  output logic        hold_load,
  output logic        bank_men,
  output logic        bank_wen,
  output logic        bank_ren,
  output logic [5:0]  bank_addr,

  output logic        row_issue,
  output logic        row_issue_last,
  output logic        row_issue_final,
  output logic        sweep_issuing,
  output logic        prime_req,
  output logic        prime_page,
  output logic [1:0]  prime_code,
  output logic [8:0]  prime_shift,
  input  logic        primed,
  output logic [1:0]  page_busy,

  output logic        row_valid,
  output logic        row_first,
  output logic        row_last,
  output logic        row_final,
  output logic [24:0] swept_tau,
  input  logic        acc_done,

  input  logic        sync_valid,

  output logic [1:0]  page_idle,
  output logic        stat_short,
  output logic        stat_long,
  output logic        stat_swept,
  output logic [15:0] sweep_cycles_last,
  output logic [15:0] sweep_cycles_max,
  output logic [15:0] update_cycles_last,
  output logic [15:0] update_cycles_max
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // Period being captured
  logic        capture_running;
  logic        capture_full;
  logic        long_counted;
  logic [8:0]  capture_count;
  logic        capture_half;
  logic        capture_page;
  logic [1:0]  capture_code;
  logic [24:0] capture_tau;
  logic        capture_tau_valid;
  logic        last_half;

  // Complete period waiting for its sweep
  logic        pending_valid;
  logic        pending_half;
  logic        pending_page;
  logic [1:0]  pending_code;
  logic [24:0] pending_tau;

  // Period being swept
  logic                  sweep_busy;
  logic                  sweep_half;
  logic                  sweep_page;
  logic [GROUP_BITS-1:0] group;
  logic [4:0]            row;
  logic                  prime_sent;

  // Row writes
  logic        row_ready;
  logic [5:0]  write_addr;

  // Read pipeline markers, edges 0 and 1
  logic [3:0]  marks_addr;
  logic [3:0]  marks_sram;

  // Cycle counters
  logic        sweep_counting;
  logic [15:0] sweep_count;
  logic        update_counting;
  logic [15:0] update_count;

  logic        take;
  logic [8:0]  sample_index;
  logic        row_complete;
  logic        period_start;
  logic        period_complete;
  logic        start_half;
  logic        sweep_start;
  logic        candidate_ready;
  logic        candidate_lost;
  logic        first_issue;

  // Decode the sample stream
  assign period_start = fe_strobe && fe_strobe_en;
  assign take = fe_valid && (fe_strobe ? fe_strobe_en : capture_running);
  assign sample_index = fe_strobe ? 9'd0 : capture_count;
  assign row_complete = take && (sample_index[3:0] == 4'd15);
  assign period_complete = take && (sample_index == 9'd511);

  assign sample_we = take;
  assign sample_lane = sample_index[3:0];

  // Choose the half of a new period
  // A new period never takes a half that a complete period still holds.
  // After a short period this keeps the swept half intact.
  always_comb begin
    if (pending_valid) begin
      start_half = !pending_half;
    end else if (sweep_busy) begin
      start_half = !sweep_half;
    end else begin
      start_half = !last_half;
    end
  end

  // Track the captured period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_running <= 1'b0;
      capture_full <= 1'b0;
      long_counted <= 1'b0;
      capture_count <= 9'd0;
      capture_half <= 1'b0;
      capture_page <= 1'b0;
      capture_code <= 2'd0;
      capture_tau_valid <= 1'b0;
      last_half <= 1'b1;
    end else begin
      if (fe_strobe) begin
        capture_running <= fe_strobe_en;
        capture_full <= 1'b0;
        long_counted <= 1'b0;
        capture_count <= 9'd0;
      end
      if (period_start) begin
        capture_half <= start_half;
        capture_page <= fe_page;
        capture_code <= fe_code;
        capture_tau_valid <= 1'b0;
        last_half <= start_half;
      end
      if (take) begin
        capture_count <= sample_index + 9'd1;
      end
      if (take && fe_first) begin
        capture_tau_valid <= 1'b1;
      end
      if (period_complete) begin
        capture_running <= 1'b0;
        capture_full <= 1'b1;
      end
      if (fe_valid && !fe_strobe && capture_full) begin
        long_counted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && fe_first) begin
      capture_tau <= fe_tau;
    end
  end

  // Hand complete periods to the sweep
  assign sweep_start = pending_valid && !sweep_busy && prime_sent && primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (period_complete) begin
      pending_valid <= 1'b1;
    end else if (sweep_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_half <= 1'b0;
      pending_page <= 1'b0;
      pending_code <= 2'd0;
    end else if (period_complete) begin
      pending_half <= capture_half;
      pending_page <= capture_page;
      pending_code <= capture_code;
    end
  end

  always_ff @(posedge clk) begin
    if (period_complete) begin
      pending_tau <= capture_tau;
    end
  end

  // Prime the code window for the next sweep
  // The candidate is the pending period, else the captured one once its
  // delay word is known. Priming waits until the running sweep has issued
  // its last row, because it refills the same window.
  assign candidate_ready = pending_valid || (capture_running && capture_tau_valid);
  assign candidate_lost = sweep_start || (fe_strobe && !pending_valid);
  assign prime_req = candidate_ready && !prime_sent && !sweep_issuing && !candidate_lost;
  assign prime_page = pending_valid ? pending_page : capture_page;
  assign prime_code = pending_valid ? pending_code : capture_code;
  assign prime_shift = pending_valid ? pending_tau[24:16] : capture_tau[24:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_sent <= 1'b0;
    end else if (candidate_lost) begin
      prime_sent <= 1'b0;
    end else if (prime_req) begin
      prime_sent <= 1'b1;
    end
  end

  // Step through groups and rows
  assign row_issue = sweep_issuing && !row_ready;
  assign row_issue_last = (row == 5'd31);
  assign row_issue_final = row_issue_last && (group == LAST_GROUP);
  assign first_issue = row_issue && (group == '0) && (row == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_issuing <= 1'b0;
      sweep_half <= 1'b0;
      sweep_page <= 1'b0;
      group <= '0;
      row <= 5'd0;
    end else begin
      if (sweep_start) begin
        sweep_busy <= 1'b1;
        sweep_issuing <= 1'b1;
        sweep_half <= pending_half;
        sweep_page <= pending_page;
        group <= '0;
        row <= 5'd0;
      end else if (row_issue) begin
        row <= row + 5'd1;
        if (row_issue_last) begin
          group <= group + 1'b1;
        end
        if (row_issue_final) begin
          sweep_issuing <= 1'b0;
        end
      end
      if (acc_done) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      swept_tau <= pending_tau;
    end
  end

  // Schedule row writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= row_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      write_addr <= {capture_half, sample_index[8:4]};
    end
  end

  assign hold_load = row_ready;

  // Load the bank address register, edge 0
  // A row write takes the slot, so the read waits one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
    end else begin
      bank_men <= row_ready || row_issue;
      bank_wen <= row_ready;
      bank_ren <= row_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      bank_addr <= write_addr;
    end else if (row_issue) begin
      bank_addr <= {sweep_half, row};
    end
  end

  // Carry the row markers to the read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_addr <= 4'd0;
      marks_sram <= 4'd0;
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_final <= 1'b0;
    end else begin
      marks_addr <= {row_issue && row_issue_final, row_issue && row_issue_last, row_issue && (row == 5'd0), row_issue};
      marks_sram <= marks_addr;
      row_valid <= marks_sram[0];
      row_first <= marks_sram[1];
      row_last <= marks_sram[2];
      row_final <= marks_sram[3];
    end
  end

  // Report page use
  always_comb begin
    for (int page = 0; page < 2; page++) begin
      page_busy[page] = (capture_running && (capture_page == 1'(page)))
                     || (pending_valid && (pending_page == 1'(page)))
                     || (sweep_busy && (sweep_page == 1'(page)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_idle <= 2'b11;
    end else begin
      page_idle <= ~page_busy;
    end
  end

  // Count period events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_short <= 1'b0;
      stat_long <= 1'b0;
      stat_swept <= 1'b0;
    end else begin
      stat_short <= fe_strobe && capture_running;
      stat_long <= fe_valid && !fe_strobe && capture_full && !long_counted;
      stat_swept <= sweep_start;
    end
  end

  // Measure the sweep
  // The count runs from the first read address load to the final
  // accumulator update, which the correlator reports one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_counting <= 1'b0;
      sweep_count <= 16'd0;
      sweep_cycles_last <= 16'd0;
      sweep_cycles_max <= 16'd0;
    end else begin
      if (first_issue) begin
        sweep_counting <= 1'b1;
        sweep_count <= 16'd0;
      end else if (sweep_counting && (sweep_count != 16'hffff)) begin
        sweep_count <= sweep_count + 16'd1;
      end
      if (acc_done && sweep_counting) begin
        sweep_counting <= 1'b0;
        sweep_cycles_last <= sweep_count;
        if (sweep_count > sweep_cycles_max) begin
          sweep_cycles_max <= sweep_count;
        end
      end
    end
  end

  // Measure the estimator update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_counting <= 1'b0;
      update_count <= 16'd0;
      update_cycles_last <= 16'd0;
      update_cycles_max <= 16'd0;
    end else begin
      if (acc_done) begin
        update_counting <= 1'b1;
        update_count <= 16'd1;
      end else if (sync_valid && update_counting) begin
        update_counting <= 1'b0;
      end else if (update_counting && (update_count != 16'hffff)) begin
        update_count <= update_count + 16'd1;
      end
      if (sync_valid && update_counting) begin
        update_cycles_last <= update_count;
        if (update_count > update_cycles_max) begin
          update_cycles_max <= update_count;
        end
      end
    end
  end

endmodule
