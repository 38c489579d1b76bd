// Profile accumulator

module hs_profile_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [7:0]  res_bin,
  input  logic [17:0] res_i,
  input  logic [17:0] res_q,
  input  logic        res_last,
  input  logic [5:0]  cfg_int_len,
  output logic        prof_valid,
  output logic [7:0]  prof_bin,
  output logic [47:0] prof_data,
  input  logic        prof_ready,
  output logic        stat_overrun
);

  // Integration state, kept with the arriving results

  logic       integrate_bank;
  logic [5:0] period_index;
  logic [5:0] last_period;
  logic       ends_integration;

  assign ends_integration = (period_index == last_period);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_index <= 6'd0;
      last_period <= 6'd0;
    end else if (res_valid) begin
      if (res_bin == 8'd0 && period_index == 6'd0) begin
        last_period <= cfg_int_len;
      end
      if (res_last) begin
        period_index <= ends_integration ? 6'd0 : period_index + 6'd1;
      end
    end
  end

  // Accumulation pipeline control
  logic r1_valid;
  logic r2_valid;
  logic r3_valid;
  logic write_pending;
  logic acc_read;
  logic acc_write;

  logic       r1_fresh;
  logic       r1_last;
  logic       r1_complete;
  logic [7:0] r1_bin;
  logic       r2_fresh;
  logic       r2_last;
  logic       r2_complete;
  logic [7:0] r2_bin;
  logic       r3_fresh;
  logic       r3_last;
  logic       r3_complete;
  logic [7:0] r3_bin;
  logic       write_last;
  logic       write_complete;
  logic [7:0] write_bin;

  // Reads take the port first. A write waits at most one cycle, because
  // results arrive at most one every two cycles.
  assign acc_read = r1_valid & ~r1_fresh;
  assign acc_write = write_pending & ~acc_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      r1_valid <= res_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      if (r3_valid) begin
        write_pending <= 1'b1;
      end else if (acc_write) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Accumulation clock gate
  logic acc_enable;
  logic acc_clk;

  assign acc_enable = res_valid | r1_valid | r2_valid | r3_valid;

  hs_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_enable),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  // Accumulation data pipeline
  logic signed [17:0] r1_i;
  logic signed [17:0] r1_q;
  logic signed [17:0] r2_i;
  logic signed [17:0] r2_q;
  logic signed [17:0] r3_i;
  logic signed [17:0] r3_q;
  logic [47:0]        write_data;
  logic [47:0]        read_word [2];
  logic [47:0]        acc_word;

  always_ff @(posedge acc_clk) begin
    r1_bin <= res_bin;
    r1_i <= res_i;
    r1_q <= res_q;
    r1_last <= res_last;
    r1_fresh <= (period_index == 6'd0);
    r1_complete <= res_last & ends_integration;
    r2_bin <= r1_bin;
    r2_i <= r1_i;
    r2_q <= r1_q;
    r2_last <= r1_last;
    r2_fresh <= r1_fresh;
    r2_complete <= r1_complete;
    r3_bin <= r2_bin;
    r3_i <= r2_i;
    r3_q <= r2_q;
    r3_last <= r2_last;
    r3_fresh <= r2_fresh;
    r3_complete <= r2_complete;
  end

  // Add with 24-bit saturation; the first period of an integration adds to 0
  function automatic logic [23:0] add_sat24(input logic [23:0] base, input logic signed [17:0] value);
    logic signed [24:0] sum;
    sum = 25'($signed(base)) + 25'(value);
    if (sum > 25'sd8388607) begin
      return 24'h7fffff;
    end
    if (sum < -25'sd8388608) begin
      return 24'h800000;
    end
    return sum[23:0];
  endfunction

  assign acc_word = r3_fresh ? 48'd0 : read_word[integrate_bank];

  always_ff @(posedge acc_clk) begin
    if (r3_valid) begin
      write_data <= {add_sat24(acc_word[47:24], r3_i), add_sat24(acc_word[23:0], r3_q)};
      write_bin <= r3_bin;
      write_last <= r3_last;
      write_complete <= r3_complete;
    end
  end

  // Read-out control

  logic       readout_busy;
  logic [8:0] issue_bin;
  logic [8:0] want_bin;
  logic       stall_seen;
  logic       readout_issue;
  logic       s1_valid;
  logic [7:0] s1_bin;
  logic       s2_valid;
  logic [7:0] s2_bin;
  logic       s2_wanted;
  logic       accept;
  logic       rewind;
  logic       transfer_last;

  // Reads are issued ahead of the port. A word that arrives while the port
  // is stalled is dropped and read again, because the bank still holds it.
  assign readout_issue = readout_busy & ~issue_bin[8] & ~stall_seen;
  assign s2_wanted = s2_valid & ~want_bin[8] & (s2_bin == want_bin[7:0]);
  assign accept = s2_wanted & (~prof_valid | prof_ready);
  assign rewind = s2_wanted & ~accept;
  assign transfer_last = prof_valid & prof_ready & (prof_bin == 8'd255);

  // Bank completion and swap
  logic complete;
  logic swap;

  assign complete = acc_write & write_last & write_complete;
  assign swap = complete & (~readout_busy | transfer_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrate_bank <= 1'b0;
      stat_overrun <= 1'b0;
    end else begin
      stat_overrun <= complete & ~swap;
      if (swap) begin
        integrate_bank <= ~integrate_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      issue_bin <= 9'h100;
      want_bin <= 9'h100;
      stall_seen <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      prof_valid <= 1'b0;
    end else begin
      stall_seen <= prof_valid & ~prof_ready;
      if (swap) begin
        readout_busy <= 1'b1;
        issue_bin <= 9'd0;
        want_bin <= 9'd0;
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
      end else begin
        if (transfer_last) begin
          readout_busy <= 1'b0;
        end
        if (rewind) begin
          issue_bin <= want_bin;
        end else if (readout_issue) begin
          issue_bin <= issue_bin + 9'd1;
        end
        if (accept) begin
          want_bin <= want_bin + 9'd1;
        end
        s1_valid <= readout_issue;
        s2_valid <= s1_valid;
      end
      if (accept) begin
        prof_valid <= 1'b1;
      end else if (prof_ready) begin
        prof_valid <= 1'b0;
      end
    end
  end

  // Read-out clock gate
  logic readout_clk;

  hs_clock_gate u_readout_gate (
    .clk     (clk),
    .enable  (readout_busy),
    .scan_en (scan_en),
    .gclk    (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    s1_bin <= issue_bin[7:0];
    s2_bin <= s1_bin;
  end

  // Clear the port words so that no output is unknown after reset
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_bin <= '0;
      prof_data <= '0;
    end else if (accept) begin
      prof_bin <= s2_bin;
      prof_data <= read_word[~integrate_bank];
    end
  end

  // Banks

  logic [1:0] bank_read;
  logic [1:0] bank_read_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_seen <= 2'b00;
    end else begin
      bank_read_seen <= bank_read;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        integrating;
    logic        men;
    logic        wen;
    logic [7:0]  addr;
    logic [47:0] dout;
    logic        capture_clk;
    logic [47:0] captured;

    assign integrating = (integrate_bank == bank[0]);
    assign bank_read[bank] = integrating ? acc_read : readout_issue;
    assign men = integrating ? (acc_read | acc_write) : readout_issue;
    assign wen = integrating & acc_write;

    always_comb begin
      if (!integrating) begin
        addr = issue_bin[7:0];
      end else if (acc_read) begin
        addr = r1_bin;
      end else begin
        addr = write_bin;
      end
    end

    hs_sram_256x48 u_sram (
      .clk  (clk),
      .men  (men),
      .wen  (wen),
      .ren  (bank_read[bank]),
      .addr (addr),
      .din  (write_data),
      .dout (dout)
    );

    // Capture every read straight from the macro pins
    hs_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (bank_read_seen[bank]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= dout;
    end

    assign read_word[bank] = captured;
  end

endmodule
