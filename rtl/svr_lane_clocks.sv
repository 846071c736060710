module svr_lane_clocks (
  input  logic clk_sample,
  input  logic rst_n,
  input  logic phase_align,
  input  logic test_mode,
  output logic clk_quarter,
  output logic quarter_phase,
  output logic quarter_edge,
  output logic divider_slip,
  output logic rst_port_n,
  output logic rst_datapath_n
);

  logic       align_pin;
  logic       align_last;
  logic       divider_reset;
  logic       realign;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] count_step;
  logic [1:0] hold;
  logic [1:0] hold_next;
  logic [1:0] hold_length;

  // pin registers
  always_ff @(posedge clk_sample) begin
    rst_port_n <= rst_n;
    align_pin <= phase_align;
  end

  // reset fan-out
  always_ff @(posedge clk_sample) begin
    rst_datapath_n <= rst_port_n;
  end

  // two high cycles force the divider, a single one realigns it by holding
  always_ff @(posedge clk_sample) begin
    align_last <= align_pin;
  end

  assign divider_reset = align_pin & align_last;
  assign realign = align_pin & ~align_last;

  // quarter divider
  assign count_step = count + 2'd1;
  assign hold_length = count + 2'd1;

  always_comb begin
    count_next = count_step;
    hold_next = 2'd0;
    if (divider_reset) begin
      count_next = 2'd3;
    end else if (realign) begin
      if (hold_length != 2'd0) begin
        count_next = count;
        hold_next = hold_length - 2'd1;
      end
    end else if (hold != 2'd0) begin
      count_next = count;
      hold_next = hold - 2'd1;
    end
  end

  always_ff @(posedge clk_sample) begin
    count <= count_next;
    hold <= hold_next;
    quarter_phase <= (count_next == 2'd3);
  end

  assign quarter_edge = ~count[1] & count_next[1];
  assign divider_slip = (count_next != count_step);

  svr_clock_mux u_quarter_mux (
    .clk_functional(count[1]),
    .clk_test(clk_sample),
    .test_mode(test_mode),
    .clk_out(clk_quarter)
  );

  // rules of the divider
  property realign_phase;
    @(posedge clk_sample) $past(realign, 4) && !$past(align_pin, 3) && !$past(align_pin, 2) && !$past(align_pin) && !align_pin |-> count == 2'd3;
  endproperty

  property hold_never_shortens;
    @(posedge clk_sample) !divider_reset |-> count_next == count || count_next == count_step;
  endproperty

  property quarter_phase_at_three;
    @(posedge clk_sample) rst_datapath_n && $past(rst_datapath_n) |-> quarter_phase == (count == 2'd3);
  endproperty

  assert property (realign_phase);
  assert property (hold_never_shortens);
  assert property (quarter_phase_at_three);

endmodule
