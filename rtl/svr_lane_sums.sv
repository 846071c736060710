module svr_lane_sums (
  input  logic         clk_sample,
  input  logic         clk_quarter,
  input  logic         rst_n,
  input  logic [127:0] sample_data,
  input  logic         sample_valid,
  input  logic         quarter_edge,
  input  logic         divider_slip,
  output logic [11:0]  sum_s0,
  output logic [11:0]  sum_s1,
  output logic [11:0]  sum_s2,
  output logic [11:0]  sum_s3,
  output logic         sum_full
);

  localparam int WIDTH = svr_pkg::SUM_WIDTH;

  logic [9:0]       cycle_sum [4];
  logic [9:0]       cycle_sum_next [4];
  logic             cycle_valid;
  logic [WIDTH-1:0] total [4];
  logic [WIDTH-1:0] total_next [4];
  logic             total_full;
  logic             total_full_next;
  logic [WIDTH-1:0] window [4];
  logic             window_full;

  // s0 is unsigned, s1 to s3 are signed
  function automatic logic [9:0] extend(input logic [7:0] value, input logic signed_value);
    return {{2{signed_value & value[7]}}, value};
  endfunction

  // four-sample sums
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cycle_sum_next[k] = '0;
      for (int s = 0; s < 4; s++) begin
        cycle_sum_next[k] = cycle_sum_next[k] + extend(sample_data[32*s+8*k+:8], k != 0);
      end
    end
  end

  always_ff @(posedge clk_sample) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        cycle_sum[k] <= '0;
      end
      cycle_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cycle_sum[k] <= cycle_sum_next[k];
      end
      cycle_valid <= sample_valid;
    end
  end

  // accumulator, loaded at each quarter edge
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total_next[k] = {{2{k != 0 && cycle_sum[k][9]}}, cycle_sum[k]};
      if (!quarter_edge) begin
        total_next[k] = total_next[k] + total[k];
      end
    end
    total_full_next = (quarter_edge | total_full) & cycle_valid & ~divider_slip;
  end

  // the window copy holds at the quarter edge, so the quarter register never reads a value that changes
  // at its own edge. The divided clock rises later than the sample clock, in simulation and in silicon.
  always_ff @(posedge clk_sample) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        total[k] <= '0;
        window[k] <= '0;
      end
      total_full <= 1'b0;
      window_full <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        total[k] <= total_next[k];
      end
      total_full <= total_full_next;
      if (!quarter_edge) begin
        for (int k = 0; k < 4; k++) begin
          window[k] <= total_next[k];
        end
        window_full <= total_full_next;
      end
    end
  end

  // quarter-rate sum register
  always_ff @(posedge clk_quarter) begin
    if (!rst_n) begin
      sum_s0 <= '0;
      sum_s1 <= '0;
      sum_s2 <= '0;
      sum_s3 <= '0;
      sum_full <= 1'b0;
    end else begin
      sum_s0 <= window[0];
      sum_s1 <= window[1];
      sum_s2 <= window[2];
      sum_s3 <= window[3];
      sum_full <= window_full;
    end
  end

  property window_steady_at_quarter_edge;
    @(posedge clk_sample) rst_n && $past(rst_n) && $past(quarter_edge) |-> $stable({window[0], window[1], window[2], window[3], window_full});
  endproperty

  assert property (window_steady_at_quarter_edge);

endmodule
