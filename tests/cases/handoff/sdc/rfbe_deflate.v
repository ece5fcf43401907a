// ============================================================================
// rfbe_deflate.v : two registers under the partition's name
// ============================================================================

module rfbe_deflate (clk, rst_n, in_valid, out_valid);
  input clk;
  input rst_n;
  input in_valid;
  output out_valid;
  wire held, late;

  sg13g2_dfrbpq_1 in_reg (.CLK(clk), .D(in_valid), .RESET_B(rst_n), .Q(held));
  sg13g2_buf_1 middle (.A(held), .X(late));
  sg13g2_dfrbpq_1 out_reg (.CLK(clk), .D(late), .RESET_B(rst_n), .Q(out_valid));
endmodule
