// Sample buffer

module hs_sample_buffer (
  input  logic         clk,
  input  logic         sample_we,
  input  logic [3:0]   sample_lane,
  input  logic [15:0]  sample,
  input  logic         hold_load,
  input  logic         bank_men,
  input  logic         bank_wen,
  input  logic         bank_ren,
  input  logic [5:0]   bank_addr,
  output logic [255:0] row_data
);

  logic [15:0]  lanes [16];
  logic [255:0] hold;
  logic [63:0]  bank_dout [4];

  // Assemble the row
  always_ff @(posedge clk) begin
    if (sample_we) begin
      lanes[sample_lane] <= sample;
    end
  end

  // Hold the complete row for its write
  always_ff @(posedge clk) begin
    if (hold_load) begin
      for (int lane = 0; lane < 16; lane++) begin
        hold[16*lane +: 16] <= lanes[lane];
      end
    end
  end

  // Sample banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    hs_sram_64x64 u_sram (
      .clk  (clk),
      .men  (bank_men),
      .wen  (bank_wen),
      .ren  (bank_ren),
      .addr (bank_addr),
      .din  (hold[64*bank +: 64]),
      .dout (bank_dout[bank])
    );
  end

  // Capture the bank outputs
  always_ff @(posedge clk) begin
    row_data <= {bank_dout[3], bank_dout[2], bank_dout[1], bank_dout[0]};
  end

endmodule
