module svr_lane_rotate #(
  parameter int COEF_WIDTH = svr_pkg::COEF_WIDTH
) (
  input  logic                    clk_sample,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [127:0]            sample_data,
  input  logic                    sample_valid,
  input  logic [6*COEF_WIDTH-1:0] coef_data,
  output logic [63:0]             field_data,
  output logic                    field_valid
);

  localparam int PRODUCT_WIDTH = COEF_WIDTH + 8;
  localparam int TOTAL_WIDTH = COEF_WIDTH + 9;
  localparam int SHIFT = COEF_WIDTH - 2;
  localparam int ROUNDED_WIDTH = TOTAL_WIDTH - SHIFT;
  localparam logic signed [TOTAL_WIDTH-1:0] HALF = TOTAL_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] FIELD_MAX = 127;
  localparam logic signed [ROUNDED_WIDTH-1:0] FIELD_MIN = -128;

  logic valid_product;
  logic valid_total;
  logic coef_load;

  function automatic logic [7:0] round_saturate(input logic signed [TOTAL_WIDTH-1:0] total);
    logic signed [TOTAL_WIDTH-1:0] biased;
    logic signed [ROUNDED_WIDTH-1:0] rounded;
    biased = total + HALF;
    rounded = biased[TOTAL_WIDTH-1:SHIFT];
    if (rounded > FIELD_MAX) begin
      return 8'h7f;
    end
    if (rounded < FIELD_MIN) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // valid pipeline
  always_ff @(posedge clk_sample) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      valid_total <= 1'b0;
      field_valid <= 1'b0;
    end else begin
      valid_product <= sample_valid;
      valid_total <= valid_product;
      field_valid <= valid_total;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic        [6*COEF_WIDTH-1:0]  coef;
    logic signed [7:0]               stokes [1:3];
    logic signed [PRODUCT_WIDTH-1:0] product [6];
    logic signed [TOTAL_WIDTH-1:0]   total_i;
    logic signed [TOTAL_WIDTH-1:0]   total_q;
    logic        [7:0]               field_i;
    logic        [7:0]               field_q;
    logic                            coef_clock;

    assign stokes[1] = sample_data[32*s+15:32*s+8];
    assign stokes[2] = sample_data[32*s+23:32*s+16];
    assign stokes[3] = sample_data[32*s+31:32*s+24];

    // the copies load together and all take 0 in reset, so the first one stands for all four
    if (s == 0) begin : g_load
      assign coef_load = (coef_data != coef) | !rst_n;
    end

    // coefficient copy beside this sample's multipliers
    svr_clock_gate u_coef_gate (
      .clk(clk_sample),
      .enable(coef_load),
      .test_enable(scan_en),
      .clk_gated(coef_clock)
    );

    always_ff @(posedge coef_clock) begin
      if (!rst_n) begin
        coef <= '0;
      end else begin
        coef <= coef_data;
      end
    end

    // a gated copy holds exactly what an ungated one would, from the first known fan-out reset on
    property coef_load_kept;
      @(posedge clk_sample) !scan_en && !$isunknown(rst_n) |=> coef == $past(rst_n ? coef_data : '0);
    endproperty

    assert property (coef_load_kept);

    // stage 1 products
    always_ff @(posedge clk_sample) begin
      for (int i = 0; i < 6; i++) begin
        if (!rst_n) begin
          product[i] <= '0;
        end else begin
          product[i] <= $signed(coef[COEF_WIDTH*i+:COEF_WIDTH]) * stokes[i%3+1];
        end
      end
    end

    // stage 2 sums
    always_ff @(posedge clk_sample) begin
      if (!rst_n) begin
        total_i <= '0;
        total_q <= '0;
      end else begin
        total_i <= product[0] + product[1] + product[2];
        total_q <= product[3] + product[4] + product[5];
      end
    end

    // field register
    always_ff @(posedge clk_sample) begin
      if (!rst_n) begin
        field_i <= '0;
        field_q <= '0;
      end else begin
        field_i <= round_saturate(total_i);
        field_q <= round_saturate(total_q);
      end
    end

    assign field_data[16*s+:8] = field_i;
    assign field_data[16*s+8+:8] = field_q;
  end

endmodule
