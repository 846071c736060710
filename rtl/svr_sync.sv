module svr_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1_n;

  // both flops invert, so the second one gives the true value
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(data_in),
    .QN(stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .QN(data_out)
  );

endmodule
