module svr_sram_128x64 (
  input  logic        write_clock,
  input  logic        read_clock,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clock;
  logic gated_read_clock;
  logic [63:0] mask_high;

  // clock gates
  svr_clock_gate u_write_gate (
    .clk(write_clock),
    .enable(write_enable),
    .test_enable(scan_en),
    .clk_gated(gated_write_clock)
  );

  svr_clock_gate u_read_gate (
    .clk(read_clock),
    .enable(read_enable),
    .test_enable(scan_en),
    .clk_gated(gated_read_clock)
  );

  // a tie cell for each mask bit: this macro's supply rails start 0.024 um from its pin ends, so one net on all
  // 64 mask pins was routed as a spine over the pin column, with a via on each pin that met the rails
  for (genvar index = 0; index < 64; index++) begin : g_mask
    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high[index])
    );
  end

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in(mask_high),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(gated_write_clock),
    .rclk(gated_read_clock)
  );

endmodule
