// ============================================================================
// rfbe_skid_buffer.sv : two-entry stream register with registered ready
// ============================================================================

module rfbe_skid_buffer #(
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid   <= spare_valid || (in_valid && in_ready);
        spare_valid <= 1'b0;
        in_ready    <= 1'b1;
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (in_valid && in_ready && out_valid && !out_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
