// ============================================================================
// good.v : two scan chains with buffers, a lockup and a falling-edge cell
// ============================================================================

module scan_case (clk, rst_n, scan_en, d, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire in0, a0, a1, a2, late, lock;
  wire in1, b0, b1, b2, clk_n;

  // chain 0
  sg13g2_buf_1 in_buffer0 (.A(scan_in[0]), .X(in0));
  sg13g2_sdfrbpq_1 a0_reg (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(in0), .SCE(scan_en), .Q(a0));
  sg13g2_sdfrbpq_1 a1_reg (.CLK(clk), .D(a0), .RESET_B(rst_n), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_dlygate4sd3_1 hold0 (.A(a1), .X(late));
  sg13g2_dllrq_1 scan_lockup_1 (.D(late), .GATE_N(clk), .RESET_B(rst_n), .Q(lock));
  sg13g2_sdfrbpq_1 a2_reg (.CLK(clk), .D(a1), .RESET_B(rst_n), .SCD(lock), .SCE(scan_en), .Q(a2));
  sg13g2_buf_1 out_buffer0 (.A(a2), .X(scan_out[0]));

  // chain 1, its second cell on the falling edge
  sg13g2_inv_1 clock_inverter (.A(clk), .Y(clk_n));
  sg13g2_buf_1 in_buffer1 (.A(scan_in[1]), .X(in1));
  sg13g2_sdfrbpq_1 b0_reg (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(in1), .SCE(scan_en), .Q(b0));
  sg13g2_sdfrbpq_1 b1_reg (.CLK(clk_n), .D(b0), .RESET_B(rst_n), .SCD(b0), .SCE(scan_en), .Q(b1));
  sg13g2_sdfrbpq_1 b2_reg (.CLK(clk), .D(b1), .RESET_B(rst_n), .SCD(b1), .SCE(scan_en), .Q(b2));
  sg13g2_buf_1 out_buffer1 (.A(b2), .X(scan_out[1]));
endmodule
