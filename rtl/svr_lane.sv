module svr_lane #(
  parameter int COEF_WIDTH = svr_pkg::COEF_WIDTH
) (
  input  logic                                  clk_sample,
  input  logic                                  rst_n,
  input  logic                                  phase_align,
  output logic                                  quarter_phase,
  input  logic [127:0]                          stokes_data,
  input  logic                                  stokes_valid,
  output logic [63:0]                           field_data,
  output logic                                  field_valid,
  output logic [11:0]                           sum_s0,
  output logic [11:0]                           sum_s1,
  output logic [11:0]                           sum_s2,
  output logic [11:0]                           sum_s3,
  output logic                                  sum_full,
  input  logic [6*COEF_WIDTH-1:0]               coef_data,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [svr_pkg::LANE_SCAN_CHAINS-1:0]  scan_in,
  output logic [svr_pkg::LANE_SCAN_CHAINS-1:0]  scan_out
);

  logic                    clk_quarter;
  logic                    quarter_edge;
  logic                    divider_slip;
  logic                    rst_port_n;
  logic                    rst_datapath_n;
  logic [127:0]            sample_data;
  logic                    sample_valid;
  logic [6*COEF_WIDTH-1:0] coef;

  // chains are stitched in layout
  assign scan_out = '0;

  svr_lane_clocks u_clocks (
    .clk_sample(clk_sample),
    .rst_n(rst_n),
    .phase_align(phase_align),
    .test_mode(test_mode),
    .clk_quarter(clk_quarter),
    .quarter_phase(quarter_phase),
    .quarter_edge(quarter_edge),
    .divider_slip(divider_slip),
    .rst_port_n(rst_port_n),
    .rst_datapath_n(rst_datapath_n)
  );

  // the port registers are reset from the pin register, one edge ahead of the fan-out, so that they
  // capture the first port cycle after reset. Each later stage leaves reset on the edge that brings its first data.
  always_ff @(posedge clk_sample) begin
    if (!rst_port_n) begin
      sample_data <= '0;
      sample_valid <= 1'b0;
      coef <= '0;
    end else begin
      sample_data <= stokes_data;
      sample_valid <= stokes_valid;
      coef <= coef_data;
    end
  end

  svr_lane_rotate #(
    .COEF_WIDTH(COEF_WIDTH)
  ) u_rotate (
    .clk_sample(clk_sample),
    .rst_n(rst_datapath_n),
    .scan_en(scan_en),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .coef_data(coef),
    .field_data(field_data),
    .field_valid(field_valid)
  );

  svr_lane_sums u_sums (
    .clk_sample(clk_sample),
    .clk_quarter(clk_quarter),
    .rst_n(rst_datapath_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .quarter_edge(quarter_edge),
    .divider_slip(divider_slip),
    .sum_s0(sum_s0),
    .sum_s1(sum_s1),
    .sum_s2(sum_s2),
    .sum_s3(sum_s3),
    .sum_full(sum_full)
  );

  // the sums change only in the sample cycle after a quarter edge, which allows a multicycle path at the top
  property sums_follow_quarter_edge;
    @(posedge clk_sample) !test_mode && rst_datapath_n && $past(rst_datapath_n) && !$stable({sum_s0, sum_s1, sum_s2, sum_s3, sum_full}) |-> $past(quarter_edge);
  endproperty

  assert property (sums_follow_quarter_edge);

endmodule
