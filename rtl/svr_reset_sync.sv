module svr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_n;

  // both flops invert, so the second one gives the true level
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(rst_async_n),
    .QN(stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .QN(rst_sync_n)
  );

endmodule
