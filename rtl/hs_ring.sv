// Register ring

module hs_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_xing_rst_n,
  input  logic        clk,
  input  logic        core_xing_rst_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_refused
);

  // Ring domain

  logic [40:0] shift_reg;
  logic [40:0] held_frame;
  logic        request;
  logic        acknowledge_sync;
  logic        in_flight;
  logic        take;
  logic        ever_taken;
  logic        taken;
  logic        done;
  logic        held_refused;
  logic [31:0] held_rdata;
  logic [40:0] response;

  assign in_flight = request ^ acknowledge_sync;
  assign take = ring_update & ~ring_shift & ~in_flight;
  assign done = ever_taken & ~in_flight;

  // Read data and refusal are read only once the acknowledge has passed the
  // synchronizer, so the core side has stopped writing them.
  assign response = {done,
                     taken,
                     done & held_refused,
                     ~ring_xing_rst_n,
                     5'd0,
                     held_rdata & {32{done}}};

  // Shift register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_reg <= '0;
    end else if (ring_shift) begin
      shift_reg <= {shift_reg[39:0], ring_si};
    end else begin
      shift_reg <= response;
    end
  end

  assign ring_so = shift_reg[40];

  // Command hand-off flags
  always_ff @(posedge ring_clk or negedge ring_xing_rst_n) begin
    if (!ring_xing_rst_n) begin
      request <= 1'b0;
      ever_taken <= 1'b0;
      taken <= 1'b0;
    end else if (ring_update & ~ring_shift) begin
      request <= request ^ take;
      ever_taken <= ever_taken | take;
      taken <= take;
    end
  end

  // Held frame, without reset
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_frame <= shift_reg;
    end
  end

  // Core domain

  logic request_sync;
  logic request_seen;
  logic acknowledge;
  logic busy;

  hs_sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_xing_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  hs_sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_xing_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy = request_seen ^ acknowledge;

  // Start a command and finish it on done
  always_ff @(posedge clk or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      if (!busy && request_sync != request_seen) begin
        request_seen <= request_sync;
        cmd_valid <= 1'b1;
      end
      if (busy && cmd_done) begin
        acknowledge <= request_seen;
      end
    end
  end

  // Capture the held frame, which is stable while the request is pending
  always_ff @(posedge clk) begin
    if (!busy && request_sync != request_seen) begin
      cmd_write <= held_frame[40];
      cmd_addr <= held_frame[39:32];
      cmd_wdata <= held_frame[31:0];
    end
  end

  // Held read data, without reset
  always_ff @(posedge clk) begin
    if (busy && cmd_done) begin
      held_rdata <= cmd_write ? 32'd0 : cmd_rdata;
      held_refused <= cmd_refused;
    end
  end

endmodule
