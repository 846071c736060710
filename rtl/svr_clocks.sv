module svr_clocks (
  input  logic       clk_sample,
  input  logic       clk_scan,
  input  logic       clk_fabric,
  input  logic       rst_sample_n,
  input  logic       test_mode,
  input  logic       realign_pulse,
  input  logic [3:0] lane_quarter_phase,
  output logic       sample_clock,
  output logic       half_clock,
  output logic       quarter_clock,
  output logic       fabric_clock,
  output logic       blk_clk,
  output logic [3:0] lane_rst_n,
  output logic [3:0] lane_phase_align,
  output logic       half_edge,
  output logic       quarter_edge,
  output logic       sample_rst_n,
  output logic       half_rst_n,
  output logic       quarter_rst_n,
  output logic       phase_mismatch
);

  logic       reset_released;
  logic [7:0] reset_history;
  logic       divider_reset_request;
  logic [2:0] release_count;
  logic       datapath_reset_request;
  logic       align_source;
  logic       align_stage1;
  logic       align_stage2;
  logic       align_previous;
  logic       divider_force;
  logic       divider_align;
  logic       datapath_stage1;
  logic       half_count;
  logic       half_count_next;
  logic [1:0] quarter_count;
  logic [1:0] quarter_count_next;
  logic [1:0] quarter_hold;
  logic [1:0] quarter_hold_next;
  logic [1:0] quarter_hold_length;
  logic       own_quarter_phase;
  logic       own_quarter_phase_delayed;
  logic [3:0] lane_phase_input;
  logic [3:0] blank_count;
  logic       compare_blanked;
  logic       phase_differs;

  // clock roots
  svr_clock_mux u_sample_mux (
    .clk_functional(clk_sample),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk_out(sample_clock)
  );

  svr_clock_mux u_fabric_mux (
    .clk_functional(clk_fabric),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk_out(fabric_clock)
  );

  // reset synchronizer
  svr_reset_sync u_reset_sync (
    .clk(sample_clock),
    .rst_async_n(rst_sample_n),
    .rst_sync_n(reset_released)
  );

  // reset sequencer
  // The datapath reset asserts at once and the dividers stop nine cycles later, so that every divided
  // domain takes its reset on a running clock. Stopping both together left a valid beat on blk_data
  // through the whole reset.
  always_ff @(posedge sample_clock) begin
    reset_history <= {reset_history[6:0], !reset_released};
  end

  always_ff @(posedge sample_clock) begin
    divider_reset_request <= !reset_released && reset_history[7];
  end

  always_ff @(posedge sample_clock) begin
    if (divider_reset_request) begin
      release_count <= 3'd0;
    end else if (release_count != 3'd7) begin
      release_count <= release_count + 3'd1;
    end
  end

  always_ff @(posedge sample_clock) begin
    datapath_reset_request <= !reset_released || divider_reset_request || (release_count != 3'd7);
  end

  // phase_align to the lanes and the top dividers
  assign align_source = divider_reset_request || realign_pulse;

  always_ff @(posedge sample_clock) begin
    lane_phase_align <= {4{align_source}};
    align_stage1 <= align_source;
  end

  always_ff @(posedge sample_clock) begin
    align_stage2 <= align_stage1;
    align_previous <= align_stage2;
  end

  // two high cycles force the dividers, a single one realigns them by holding
  assign divider_force = align_stage2 && align_previous;
  assign divider_align = align_stage2 && !align_previous;

  // datapath reset to the lanes and to the top
  always_ff @(posedge sample_clock) begin
    lane_rst_n <= {4{!datapath_reset_request}};
    datapath_stage1 <= !datapath_reset_request;
  end

  always_ff @(posedge sample_clock) begin
    sample_rst_n <= datapath_stage1;
  end

  // the divided-clock resets change only at sample edges that are not edges of their own clock, so the
  // simulated RTL, in which a divided clock rises after the sample registers update, reads the old value as the layout does
  always_ff @(posedge sample_clock) begin
    if (!half_edge) begin
      half_rst_n <= datapath_stage1;
    end
    if (!quarter_edge) begin
      quarter_rst_n <= datapath_stage1;
    end
  end

  // half-rate divider
  always_comb begin
    if (divider_force) begin
      half_count_next = 1'b0;
    end else if (divider_align) begin
      half_count_next = 1'b1;
    end else begin
      half_count_next = !half_count;
    end
  end

  always_ff @(posedge sample_clock) begin
    half_count <= half_count_next;
  end

  // quarter-rate divider
  assign quarter_hold_length = quarter_count + 2'd1;

  always_comb begin
    quarter_count_next = quarter_count + 2'd1;
    quarter_hold_next = 2'd0;
    if (divider_force) begin
      quarter_count_next = 2'd3;
    end else if (divider_align) begin
      if (quarter_hold_length != 2'd0) begin
        quarter_count_next = quarter_count;
        quarter_hold_next = quarter_hold_length - 2'd1;
      end
    end else if (quarter_hold != 2'd0) begin
      quarter_count_next = quarter_count;
      quarter_hold_next = quarter_hold - 2'd1;
    end
  end

  always_ff @(posedge sample_clock) begin
    quarter_count <= quarter_count_next;
    quarter_hold <= quarter_hold_next;
  end

  // next sample edge is a divided edge
  assign half_edge = !half_count && half_count_next;
  assign quarter_edge = !quarter_count[1] && quarter_count_next[1];

  // divided clocks, generated at the mux outputs
  svr_clock_mux u_half_mux (
    .clk_functional(half_count),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk_out(half_clock)
  );

  svr_clock_mux u_quarter_mux (
    .clk_functional(quarter_count[1]),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk_out(quarter_clock)
  );

  svr_clock_buffer u_blk_clk_buffer (
    .clk(half_clock),
    .buffered_clk(blk_clk)
  );

  // phase comparison
  always_ff @(posedge sample_clock) begin
    own_quarter_phase <= (quarter_count_next == 2'd3);
    own_quarter_phase_delayed <= own_quarter_phase;
    lane_phase_input <= lane_quarter_phase;
  end

  always_ff @(posedge sample_clock) begin
    if (align_source) begin
      blank_count <= 4'd8;
    end else if (blank_count != 4'd0) begin
      blank_count <= blank_count - 4'd1;
    end
  end

  assign compare_blanked = align_source || (blank_count != 4'd0);
  assign phase_differs = |(lane_phase_input ^ {4{own_quarter_phase_delayed}});

  always_ff @(posedge sample_clock) begin
    if (!sample_rst_n || align_source) begin
      phase_mismatch <= 1'b0;
    end else if (phase_differs && !compare_blanked) begin
      phase_mismatch <= 1'b1;
    end
  end

endmodule
