module svr_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // the library has no mux cell, so an and-or cell with an inverted select is used. The select is
  // static in each mode, so no glitch-free structure is needed.
  INVx1_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_functional),
    .A2(test_mode_n),
    .B1(clk_test),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
