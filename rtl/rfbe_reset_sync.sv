// ============================================================================
// rfbe_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module rfbe_reset_sync #(
  parameter bit SOFT_THROUGH_STAGES = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_rst,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_early_n
);

  logic hold_n;
  logic request_n;
  logic stage_in;
  logic stage1;
  logic stage2;
  logic stage3;
  logic held_n;

  // Soft reset is a register bit, possibly of another domain. It asserts at once and releases
  // through the two stages, or with SOFT_THROUGH_STAGES it passes the stages both ways, so that
  // a domain whose registers drive pins enters reset only at an edge of its own clock.
  // The bit is on a scan chain, so test mode blocks it, or shifted data would reset the synchronizer.
  assign hold_n    = test_mode | ~soft_rst;
  assign request_n = SOFT_THROUGH_STAGES ? rst_n : rst_n & hold_n;
  assign stage_in  = SOFT_THROUGH_STAGES ? hold_n : 1'b1;

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= stage_in;
      stage2 <= stage1;
    end
  end

  // Pins clear synchronously from stage2, so the domain's own clear waits one more edge and both
  // land after the same edge. Release still follows stage2, and stage2 stays low for several
  // cycles of a soft reset, so the OR cannot glitch.
  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      stage3 <= 1'b0;
    end else begin
      stage3 <= stage2;
    end
  end

  assign held_n      = SOFT_THROUGH_STAGES ? (stage2 | stage3) : stage2;
  assign rst_early_n = SOFT_THROUGH_STAGES ? stage2 : rst_out_n;

  // In test mode the reset comes straight from the pad, so shifted data never resets a flip-flop
  sg13g2_mux2_2 u_bypass (
    .A0 (held_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
