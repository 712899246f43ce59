// Test clock multiplexer on a kit cell
module fcls_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // a kit cell rather than a ?: so that synthesis keeps one known cell for the clock constraints
  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0(clk_func),
    .A1(clk_test),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
