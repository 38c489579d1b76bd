// Kit cell stand-ins for the proof

// Sample bank as a symbolic ROM
// The contents depend on the address and on a constant the solver picks,
// so a read of the wrong row or at the wrong edge shows up in the sums.
// Writes are ignored, and DOUT holds between reads as in the kit model.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN) begin
      A_DOUT <= hs_formal_top.bank_seed ^ {8{A_ADDR, 2'b10}};
    end
  end

endmodule

// Code store as a symbolic ROM
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN) begin
      A_DOUT <= hs_formal_top.code_seed ^ {A_ADDR, A_ADDR};
    end
  end

endmodule

// Clock gate held open
// The harness checks separately that the enable is high before every
// edge that a row needs, which is when the real cell passes the edge.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
