// ============================================================================
// sram_stubs.v : SRAM macros with constant read data
// ============================================================================

// Read data is 0 for scan shift and unknown for the reset simulation
`ifndef SRAM_READ_VALUE
`define SRAM_READ_VALUE 1'b0
`endif

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  assign A_DOUT = {64{`SRAM_READ_VALUE}};
endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);
  assign A_DOUT = {16{`SRAM_READ_VALUE}};
endmodule
