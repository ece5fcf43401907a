// ============================================================================
// rfbe_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module rfbe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_rst,
  input  logic test_mode,
  output logic rst_out_n
);

  logic request_n;
  logic stage1;
  logic stage2;

  // Soft reset is a register bit, possibly of another domain: it asserts at once and releases through the two stages.
  // The bit is on a scan chain, so test mode blocks it, or shifted data would reset the synchronizer.
  assign request_n = rst_n & (test_mode | ~soft_rst);

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the reset comes straight from the pad, so shifted data never resets a flip-flop
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
