// ============================================================================
// pads.v : logic stand-ins for the pad ring
// ============================================================================

module sg13g2_IOPadIn (pad, p2c);
  input  pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input  c2p;
  assign pad = c2p;
endmodule

module bondpad_70x70 (pad);
  input pad;
endmodule

// ---------------------------------------------------------------- no logic
module sg13g2_IOPadVdd;    endmodule
module sg13g2_IOPadVss;    endmodule
module sg13g2_IOPadIOVdd;  endmodule
module sg13g2_IOPadIOVss;  endmodule
module sg13g2_Corner;      endmodule
module sg13g2_Filler200;   endmodule
module sg13g2_Filler400;   endmodule
module sg13g2_Filler1000;  endmodule
module sg13g2_Filler2000;  endmodule
module sg13g2_Filler4000;  endmodule
module sg13g2_Filler10000; endmodule
