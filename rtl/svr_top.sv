module svr_top #(
  parameter int COEF_WIDTH = svr_pkg::COEF_WIDTH,
  // depth of the framer's SRAMs: 64 for sixteen 64x64 macros, 128 for eight 128x64 macros (derivative RF128)
  parameter int SRAM_DEPTH = 64
) (
  input  logic          clk_sample,
  input  logic          clk_scan,
  input  logic          clk_fabric,
  input  logic          rst_sample_n,
  input  logic [511:0]  stokes_data,
  input  logic [3:0]    stokes_valid,
  output logic [1023:0] blk_data,
  output logic          blk_valid,
  output logic          blk_start,
  output logic          blk_clk,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  input  logic          ahb_hresetn,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [svr_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [svr_pkg::TOP_SCAN_CHAINS-1:0] scan_out
);

  logic                    sample_clock;
  logic                    half_clock;
  logic                    quarter_clock;
  logic                    fabric_clock;
  logic [3:0]              lane_rst_n;
  logic [3:0]              lane_phase_align;
  logic [3:0]              lane_quarter_phase;
  logic                    half_edge;
  logic                    quarter_edge;
  logic                    sample_rst_n;
  logic                    half_rst_n;
  logic                    quarter_rst_n;
  logic                    phase_mismatch;
  logic                    realign_pulse;
  logic                    track_enable;
  logic [2:0]              step;
  logic [7:0]              gain;
  logic [14:0]             power_floor;
  logic [6*COEF_WIDTH-1:0] coef_data;
  logic [255:0]            field_data;
  logic [3:0]              field_valid;
  logic [47:0]             sum_s0;
  logic [47:0]             sum_s1;
  logic [47:0]             sum_s2;
  logic [47:0]             sum_s3;
  logic [3:0]              sum_full;
  logic [4*svr_pkg::LANE_SCAN_CHAINS-1:0] lane_scan_out;

  svr_clocks u_clocks (
    .clk_sample(clk_sample),
    .clk_scan(clk_scan),
    .clk_fabric(clk_fabric),
    .rst_sample_n(rst_sample_n),
    .test_mode(test_mode),
    .realign_pulse(realign_pulse),
    .lane_quarter_phase(lane_quarter_phase),
    .sample_clock(sample_clock),
    .half_clock(half_clock),
    .quarter_clock(quarter_clock),
    .fabric_clock(fabric_clock),
    .blk_clk(blk_clk),
    .lane_rst_n(lane_rst_n),
    .lane_phase_align(lane_phase_align),
    .half_edge(half_edge),
    .quarter_edge(quarter_edge),
    .sample_rst_n(sample_rst_n),
    .half_rst_n(half_rst_n),
    .quarter_rst_n(quarter_rst_n),
    .phase_mismatch(phase_mismatch)
  );

  svr_regbank u_regbank (
    .fabric_clock(fabric_clock),
    .sample_clock(sample_clock),
    .ahb_hresetn(ahb_hresetn),
    .sample_rst_n(sample_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .phase_mismatch(phase_mismatch),
    .quarter_edge(quarter_edge),
    .realign_pulse(realign_pulse),
    .track_enable(track_enable),
    .step(step),
    .gain(gain),
    .power_floor(power_floor)
  );

  svr_tracker u_tracker (
    .clk_quarter(quarter_clock),
    .rst_n(quarter_rst_n),
    .sum_s0(sum_s0),
    .sum_s1(sum_s1),
    .sum_s2(sum_s2),
    .sum_s3(sum_s3),
    .sum_full(sum_full),
    .track_enable(track_enable),
    .step(step),
    .gain(gain),
    .power_floor(power_floor),
    .coef_data(coef_data)
  );

  svr_framer #(
    .SRAM_DEPTH(SRAM_DEPTH)
  ) u_framer (
    .sample_clock(sample_clock),
    .half_clock(half_clock),
    .rst_n(sample_rst_n),
    .half_rst_n(half_rst_n),
    .half_edge(half_edge),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .field_data(field_data),
    .field_valid(field_valid),
    .blk_data(blk_data),
    .blk_valid(blk_valid),
    .blk_start(blk_start)
  );

  // lanes
  svr_lane u_lane0 (
    .clk_sample(sample_clock),
    .rst_n(lane_rst_n[0]),
    .phase_align(lane_phase_align[0]),
    .quarter_phase(lane_quarter_phase[0]),
    .stokes_data(stokes_data[127:0]),
    .stokes_valid(stokes_valid[0]),
    .field_data(field_data[63:0]),
    .field_valid(field_valid[0]),
    .sum_s0(sum_s0[11:0]),
    .sum_s1(sum_s1[11:0]),
    .sum_s2(sum_s2[11:0]),
    .sum_s3(sum_s3[11:0]),
    .sum_full(sum_full[0]),
    .coef_data(coef_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(lane_scan_out[7:0])
  );

  svr_lane u_lane1 (
    .clk_sample(sample_clock),
    .rst_n(lane_rst_n[1]),
    .phase_align(lane_phase_align[1]),
    .quarter_phase(lane_quarter_phase[1]),
    .stokes_data(stokes_data[255:128]),
    .stokes_valid(stokes_valid[1]),
    .field_data(field_data[127:64]),
    .field_valid(field_valid[1]),
    .sum_s0(sum_s0[23:12]),
    .sum_s1(sum_s1[23:12]),
    .sum_s2(sum_s2[23:12]),
    .sum_s3(sum_s3[23:12]),
    .sum_full(sum_full[1]),
    .coef_data(coef_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(lane_scan_out[15:8])
  );

  svr_lane u_lane2 (
    .clk_sample(sample_clock),
    .rst_n(lane_rst_n[2]),
    .phase_align(lane_phase_align[2]),
    .quarter_phase(lane_quarter_phase[2]),
    .stokes_data(stokes_data[383:256]),
    .stokes_valid(stokes_valid[2]),
    .field_data(field_data[191:128]),
    .field_valid(field_valid[2]),
    .sum_s0(sum_s0[35:24]),
    .sum_s1(sum_s1[35:24]),
    .sum_s2(sum_s2[35:24]),
    .sum_s3(sum_s3[35:24]),
    .sum_full(sum_full[2]),
    .coef_data(coef_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(lane_scan_out[23:16])
  );

  svr_lane u_lane3 (
    .clk_sample(sample_clock),
    .rst_n(lane_rst_n[3]),
    .phase_align(lane_phase_align[3]),
    .quarter_phase(lane_quarter_phase[3]),
    .stokes_data(stokes_data[511:384]),
    .stokes_valid(stokes_valid[3]),
    .field_data(field_data[255:192]),
    .field_valid(field_valid[3]),
    .sum_s0(sum_s0[47:36]),
    .sum_s1(sum_s1[47:36]),
    .sum_s2(sum_s2[47:36]),
    .sum_s3(sum_s3[47:36]),
    .sum_full(sum_full[3]),
    .coef_data(coef_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(lane_scan_out[31:24])
  );

  // the top chains are stitched in layout
  assign scan_out = {8'd0, lane_scan_out};

endmodule
