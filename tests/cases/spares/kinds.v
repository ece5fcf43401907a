module rfbe_deflate (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire clknet_0_clk;
  wire tie_net;
  wire spare_lo;

  sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
  sg13g2_dfrbp_1 q_reg (.CLK(clknet_0_clk), .D(a), .RESET_B(tie_net), .Q(n1));
  sg13g2_tiehi q_reg_tie (.L_HI(tie_net));
  sg13g2_inv_1 u_inv (.A(n1), .Y(y));
  sg13g2_antennanp ANTENNA_1 (.A(a));
  sg13g2_decap_4 decap_1 ();
  sg13g2_tielo spare_tie_0 (.L_LO(spare_lo));
  sg13g2_nand2_1 spare_g000_nand2 (.A(spare_lo), .B(spare_lo));
endmodule
