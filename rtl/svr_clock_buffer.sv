module svr_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  BUFx4_ASAP7_75t_R u_cell (
    .A(clk),
    .Y(buffered_clk)
  );

endmodule
