module svr_tracker
  import svr_pkg::*;
(
  input  logic                    clk_quarter,
  input  logic                    rst_n,
  input  logic [47:0]             sum_s0,
  input  logic [47:0]             sum_s1,
  input  logic [47:0]             sum_s2,
  input  logic [47:0]             sum_s3,
  input  logic [3:0]              sum_full,
  input  logic                    track_enable,
  input  logic [2:0]              step,
  input  logic [7:0]              gain,
  input  logic [14:0]             power_floor,
  output logic [6*COEF_WIDTH-1:0] coef_data
);

  // isq table, isqrt(floor(2^34 / m)) for m from 16 to 255
  typedef logic [15:0] isq_table_t [256];

  function automatic logic [15:0] isqrt(longint unsigned value);
    logic [15:0] root;
    logic [15:0] trial;
    root = '0;
    for (int b = 15; b >= 0; b--) begin
      trial = root | (16'd1 << b);
      if (longint'(trial) * longint'(trial) <= value)
        root = trial;
    end
    return root;
  endfunction

  function automatic isq_table_t isq_build();
    isq_table_t table_value;
    for (int m = 0; m < 256; m++)
      table_value[m] = (m < 16) ? 16'd0 : isqrt((64'd1 << 34) / 64'(m));
    return table_value;
  endfunction

  localparam isq_table_t ISQ = isq_build();

  // the coefficient register resets to the stage-3 result of the reset state under the
  // reset configuration (c1 = c5 = 1.0), so the first computed word does not step.
  localparam logic [COEF_WIDTH-1:0] COEF_ZERO = '0;
  localparam logic [COEF_WIDTH-1:0] COEF_UNITY = COEF_WIDTH'(1) << (COEF_WIDTH - 2);
  localparam logic [6*COEF_WIDTH-1:0] COEF_RESET = {COEF_UNITY, COEF_ZERO, COEF_ZERO, COEF_ZERO, COEF_UNITY, COEF_ZERO};

  // the configuration is registered on the quarter clock first, so that no stage sees
  // a one-sample-period path from the sample-domain registers.
  logic        config_track_enable;
  logic [2:0]  config_step;
  logic [7:0]  config_gain;
  logic [14:0] config_floor;

  always_ff @(posedge clk_quarter) begin
    if (!rst_n) begin
      config_track_enable <= 1'b1;
      config_step <= 3'd3;
      config_gain <= 8'd16;
      config_floor <= 15'd64;
    end else begin
      config_track_enable <= track_enable;
      config_step <= step;
      config_gain <= gain;
      config_floor <= (power_floor < 15'd16) ? 15'd16 : power_floor;
    end
  end

  // input register
  logic [47:0] input_s0;
  logic [47:0] input_s1;
  logic [47:0] input_s2;
  logic [47:0] input_s3;
  logic [3:0]  input_full;

  always_ff @(posedge clk_quarter) begin
    if (!rst_n) begin
      input_s0 <= '0;
      input_s1 <= '0;
      input_s2 <= '0;
      input_s3 <= '0;
      input_full <= '0;
    end else begin
      input_s0 <= sum_s0;
      input_s1 <= sum_s1;
      input_s2 <= sum_s2;
      input_s3 <= sum_s3;
      input_full <= sum_full;
    end
  end

  // stage 1 totals
  logic        [13:0] total_s0_next;
  logic signed [13:0] total_s1_next;
  logic signed [13:0] total_s2_next;
  logic signed [13:0] total_s3_next;

  always_comb begin
    total_s0_next = '0;
    total_s1_next = '0;
    total_s2_next = '0;
    total_s3_next = '0;
    for (int k = 0; k < 4; k++) begin
      total_s0_next = total_s0_next + 14'(input_s0[12*k +: 12]);
      total_s1_next = total_s1_next + 14'($signed(input_s1[12*k +: 12]));
      total_s2_next = total_s2_next + 14'($signed(input_s2[12*k +: 12]));
      total_s3_next = total_s3_next + 14'($signed(input_s3[12*k +: 12]));
    end
  end

  logic        [13:0] total_s0;
  logic signed [13:0] total_s1;
  logic signed [13:0] total_s2;
  logic signed [13:0] total_s3;
  logic               window_ok;

  always_ff @(posedge clk_quarter) begin
    if (!rst_n) begin
      total_s0 <= '0;
      total_s1 <= '0;
      total_s2 <= '0;
      total_s3 <= '0;
      window_ok <= 1'b0;
    end else begin
      total_s0 <= total_s0_next;
      total_s1 <= total_s1_next;
      total_s2 <= total_s2_next;
      total_s3 <= total_s3_next;
      window_ok <= (&input_full) & config_track_enable;
    end
  end

  // rotation state q = (w, x, y, z), Q1.14
  logic signed [15:0] rotation_w;
  logic signed [15:0] rotation_x;
  logic signed [15:0] rotation_y;
  logic signed [15:0] rotation_z;
  logic signed [15:0] carrier_power;

  // the widths below are exact while |q|^2 < 1.5 (Q1.28). The renormalization holds |q|^2
  // within about 0.1 % of 1.0 from reset on, far inside that bound.

  // products of q
  logic signed [29:0] product_ww;
  logic signed [29:0] product_xx;
  logic signed [29:0] product_yy;
  logic signed [29:0] product_zz;
  logic signed [29:0] product_xy;
  logic signed [29:0] product_wz;
  logic signed [29:0] product_xz;
  logic signed [29:0] product_wy;
  logic signed [29:0] product_yz;
  logic signed [29:0] product_wx;

  assign product_ww = rotation_w * rotation_w;
  assign product_xx = rotation_x * rotation_x;
  assign product_yy = rotation_y * rotation_y;
  assign product_zz = rotation_z * rotation_z;
  assign product_xy = rotation_x * rotation_y;
  assign product_wz = rotation_w * rotation_z;
  assign product_xz = rotation_x * rotation_z;
  assign product_wy = rotation_w * rotation_y;
  assign product_yz = rotation_y * rotation_z;
  assign product_wx = rotation_w * rotation_x;

  logic signed [16:0] xx;
  logic signed [16:0] yy;
  logic signed [16:0] zz;
  logic signed [16:0] xy;
  logic signed [16:0] wz;
  logic signed [16:0] xz;
  logic signed [16:0] wy;
  logic signed [16:0] yz;
  logic signed [16:0] wx;

  assign xx = 17'(product_xx >>> 13);
  assign yy = 17'(product_yy >>> 13);
  assign zz = 17'(product_zz >>> 13);
  assign xy = 17'(product_xy >>> 13);
  assign wz = 17'(product_wz >>> 13);
  assign xz = 17'(product_xz >>> 13);
  assign wy = 17'(product_wy >>> 13);
  assign yz = 17'(product_yz >>> 13);
  assign wx = 17'(product_wx >>> 13);

  // rotation matrix R(q), shared by stages 2 and 3
  logic signed [15:0] r11;
  logic signed [15:0] r12;
  logic signed [15:0] r13;
  logic signed [15:0] r21;
  logic signed [15:0] r22;
  logic signed [15:0] r23;
  logic signed [15:0] r31;
  logic signed [15:0] r32;
  logic signed [15:0] r33;

  assign r11 = 16'(17'sd16384 - (yy + zz));
  assign r12 = 16'(xy - wz);
  assign r13 = 16'(xz + wy);
  assign r21 = 16'(xy + wz);
  assign r22 = 16'(17'sd16384 - (xx + zz));
  assign r23 = 16'(yz - wx);
  assign r31 = 16'(xz - wy);
  assign r32 = 16'(yz + wx);
  assign r33 = 16'(17'sd16384 - (xx + yy));

  // stage 2 rotated mean
  logic signed [29:0] product_11;
  logic signed [29:0] product_12;
  logic signed [29:0] product_13;
  logic signed [29:0] product_21;
  logic signed [29:0] product_22;
  logic signed [29:0] product_23;
  logic signed [29:0] product_31;
  logic signed [29:0] product_32;
  logic signed [29:0] product_33;

  assign product_11 = r11 * total_s1;
  assign product_12 = r12 * total_s2;
  assign product_13 = r13 * total_s3;
  assign product_21 = r21 * total_s1;
  assign product_22 = r22 * total_s2;
  assign product_23 = r23 * total_s3;
  assign product_31 = r31 * total_s1;
  assign product_32 = r32 * total_s2;
  assign product_33 = r33 * total_s3;

  logic signed [30:0] a1;
  logic signed [30:0] a2;
  logic signed [30:0] a3;

  assign a1 = 31'(product_11) + 31'(product_12) + 31'(product_13);
  assign a2 = 31'(product_21) + 31'(product_22) + 31'(product_23);
  assign a3 = 31'(product_31) + 31'(product_32) + 31'(product_33);

  logic s2_negative;
  logic s2_zero;
  logic s3_negative;
  logic s3_zero;

  assign s2_negative = a2[30];
  assign s2_zero = (a2 == '0);
  assign s3_negative = a3[30];
  assign s3_zero = (a3 == '0);

  // carrier power
  logic signed [16:0] m1;
  logic signed [17:0] power_sum;
  logic signed [15:0] power_next;

  assign m1 = 17'(a1 >>> 14);
  assign power_sum = $signed({4'd0, total_s0}) + 18'(m1);
  assign power_next = 16'(power_sum >>> 1);

  // renormalization from the old q
  logic signed [29:0] norm_sum;
  logic        [15:0] norm;
  logic signed [15:0] norm_scale;

  assign norm_sum = product_ww + product_xx + product_yy + product_zz;
  assign norm = 16'(norm_sum >>> 14);
  assign norm_scale = 16'((17'sd49152 - $signed({1'b0, norm})) >>> 1);

  // sign step
  logic [3:0] step_shift;

  assign step_shift = 4'd6 + 4'(config_step);

  logic signed [9:0] step_w;
  logic signed [9:0] step_x;
  logic signed [9:0] step_y;
  logic signed [9:0] step_z;

  assign step_w = 10'(rotation_w >>> step_shift);
  assign step_x = 10'(rotation_x >>> step_shift);
  assign step_y = 10'(rotation_y >>> step_shift);
  assign step_z = 10'(rotation_z >>> step_shift);

  function automatic logic signed [16:0] signed_step(logic negative, logic zero, logic signed [9:0] value);
    if (zero)
      return '0;
    else if (negative)
      return -17'(value);
    else
      return 17'(value);
  endfunction

  logic signed [16:0] turned_w;
  logic signed [16:0] turned_x;
  logic signed [16:0] turned_y;
  logic signed [16:0] turned_z;

  assign turned_w = rotation_w - signed_step(s3_negative, s3_zero, step_y) + signed_step(s2_negative, s2_zero, step_z);
  assign turned_x = rotation_x + signed_step(s3_negative, s3_zero, step_z) + signed_step(s2_negative, s2_zero, step_y);
  assign turned_y = rotation_y + signed_step(s3_negative, s3_zero, step_w) - signed_step(s2_negative, s2_zero, step_x);
  assign turned_z = rotation_z - signed_step(s2_negative, s2_zero, step_w) - signed_step(s3_negative, s3_zero, step_x);

  // renormalized q
  logic signed [31:0] update_w;
  logic signed [31:0] update_x;
  logic signed [31:0] update_y;
  logic signed [31:0] update_z;

  assign update_w = turned_w * norm_scale;
  assign update_x = turned_x * norm_scale;
  assign update_y = turned_y * norm_scale;
  assign update_z = turned_z * norm_scale;

  function automatic logic signed [15:0] saturate_q(logic signed [31:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 14);
    if (shifted > 18'sd32767)
      return 16'sh7fff;
    else if (shifted < -18'sd32768)
      return 16'sh8000;
    else
      return 16'(shifted);
  endfunction

  always_ff @(posedge clk_quarter) begin
    if (!rst_n) begin
      rotation_w <= 16'sd16384;
      rotation_x <= '0;
      rotation_y <= '0;
      rotation_z <= '0;
      carrier_power <= '0;
    end else if (window_ok) begin
      rotation_w <= saturate_q(update_w);
      rotation_x <= saturate_q(update_x);
      rotation_y <= saturate_q(update_y);
      rotation_z <= saturate_q(update_z);
      carrier_power <= power_next;
    end
  end

  // stage 3 power floor and inverse root
  logic [14:0] power_clamped;
  logic [2:0]  exponent;
  logic [7:0]  mantissa;
  logic [15:0] inverse_root;
  logic [22:0] scale;

  assign power_clamped = (carrier_power > $signed({1'b0, config_floor})) ? 15'(carrier_power) : config_floor;

  always_comb begin
    if (power_clamped[14])
      exponent = 3'd4;
    else if (|power_clamped[13:12])
      exponent = 3'd3;
    else if (|power_clamped[11:10])
      exponent = 3'd2;
    else if (|power_clamped[9:8])
      exponent = 3'd1;
    else
      exponent = 3'd0;
  end

  assign mantissa = 8'(power_clamped >> (2 * exponent));
  assign inverse_root = ISQ[mantissa] >> exponent;
  assign scale = inverse_root * config_gain;

  // coefficients from rows 2 and 3
  logic signed [15:0] rows [6];

  assign rows[0] = r21;
  assign rows[1] = r22;
  assign rows[2] = r23;
  assign rows[3] = r31;
  assign rows[4] = r32;
  assign rows[5] = r33;

  localparam logic signed [COEF_WIDTH+4:0] COEF_MAX = (COEF_WIDTH+5)'((1 << (COEF_WIDTH - 1)) - 1);
  localparam logic signed [COEF_WIDTH+4:0] COEF_MIN = -COEF_MAX - 1;

  logic [6*COEF_WIDTH-1:0] coef_next;

  for (genvar i = 0; i < 6; i++) begin : g_coef
    logic signed [38:0] product;
    logic signed [38:0] rounded;
    logic signed [COEF_WIDTH+4:0] shifted;
    logic [COEF_WIDTH-1:0] coefficient;

    assign product = rows[i] * $signed({1'b0, scale});
    assign rounded = product + (39'sd1 <<< (33 - COEF_WIDTH));
    assign shifted = (COEF_WIDTH+5)'(rounded >>> (34 - COEF_WIDTH));

    always_comb begin
      if (shifted > COEF_MAX)
        coefficient = COEF_MAX[COEF_WIDTH-1:0];
      else if (shifted < COEF_MIN)
        coefficient = COEF_MIN[COEF_WIDTH-1:0];
      else
        coefficient = shifted[COEF_WIDTH-1:0];
    end

    assign coef_next[COEF_WIDTH*i +: COEF_WIDTH] = coefficient;
  end

  always_ff @(posedge clk_quarter) begin
    if (!rst_n)
      coef_data <= COEF_RESET;
    else
      coef_data <= coef_next;
  end

endmodule
