// Test-mode select of a reset, kept as one mux cell so that case analysis on
// test_mode cuts the unselected input
module amasya_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
