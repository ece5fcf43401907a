// ============================================================================
// rfbe_sram_512x64.sv : 512x64 macro with read capture and BIST compare
// ============================================================================

module rfbe_sram_512x64 (
  input  logic        clk,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  output logic        bist_error
);

  logic [63:0] macro_dout;
  logic        read_pending;
  logic        compare_pending;
  logic        compare_ready;
  logic        expect_pending;
  logic        expect_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture at the macro pins, for functional and BIST reads alike
  always_ff @(posedge clk) begin
    read_pending <= (enable & ~write & ~bist_enable) | bist_compare;
    compare_pending <= bist_compare;
    compare_ready <= compare_pending;
    expect_pending <= bist_data;
    expect_data <= expect_pending;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

  // BIST compare one cycle after capture, because the macro's output settles too late for a compare in its own cycle
  always_ff @(posedge clk) begin
    bist_error <= compare_ready & (|(read_data ^ {64{expect_data}}));
  end

endmodule
