// ============================================================================
// rfbe_test_mux.sv : test-mode select of an output
// ============================================================================

module rfbe_test_mux (
  input  logic func_data,
  input  logic test_data,
  input  logic test_mode,
  output logic data_out
);

  // A kit cell with a fixed name, so the flow can find it and connect the scan chain end
  sg13g2_mux2_1 u_mux (
    .A0 (func_data),
    .A1 (test_data),
    .S  (test_mode),
    .X  (data_out)
  );

endmodule
