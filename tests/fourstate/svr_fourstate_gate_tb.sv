`timescale 1ns/1ps

module svr_fourstate_gate_tb;

  localparam int WIDTH = svr_pkg::COEF_WIDTH;
  localparam int CHAINS = svr_pkg::LANE_SCAN_CHAINS;
  localparam int SUM_WIDTH = svr_pkg::SUM_WIDTH;
  localparam realtime INPUT_DELAY = 0.2;
  localparam realtime CLOCK_CHECK = 0.25;
  localparam int RESET_CYCLES = 12;
  localparam int REPORT_LIMIT = 20;

  logic               clk_sample = 1'b0;
  logic               rst_n = 1'bx;
  logic               phase_align = 1'bx;
  logic [127:0]       stokes_data = 'x;
  logic               stokes_valid = 1'bx;
  logic [6*WIDTH-1:0] coef_data = 'x;
  logic               scan_en = 1'b0;

  wire                 quarter_phase;
  wire [63:0]          field_data;
  wire                 field_valid;
  wire [SUM_WIDTH-1:0] sum_s0;
  wire [SUM_WIDTH-1:0] sum_s1;
  wire [SUM_WIDTH-1:0] sum_s2;
  wire [SUM_WIDTH-1:0] sum_s3;
  wire                 sum_full;
  wire [CHAINS-1:0]    scan_out;

  svr_lane dut (
    .clk_sample(clk_sample),
    .rst_n(rst_n),
    .phase_align(phase_align),
    .quarter_phase(quarter_phase),
    .stokes_data(stokes_data),
    .stokes_valid(stokes_valid),
    .field_data(field_data),
    .field_valid(field_valid),
    .sum_s0(sum_s0),
    .sum_s1(sum_s1),
    .sum_s2(sum_s2),
    .sum_s3(sum_s3),
    .sum_full(sum_full),
    .coef_data(coef_data),
    .test_mode(1'b0),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(scan_out)
  );

  wire [3:0]         copy_clock;
  wire [6*WIDTH-1:0] copy [4];

  assign copy_clock[0] = dut.u_rotate.g_sample[0].coef_clock;
  assign copy_clock[1] = dut.u_rotate.g_sample[1].coef_clock;
  assign copy_clock[2] = dut.u_rotate.g_sample[2].coef_clock;
  assign copy_clock[3] = dut.u_rotate.g_sample[3].coef_clock;
  assign copy[0] = dut.u_rotate.g_sample[0].coef;
  assign copy[1] = dut.u_rotate.g_sample[1].coef;
  assign copy[2] = dut.u_rotate.g_sample[2].coef;
  assign copy[3] = dut.u_rotate.g_sample[3].coef;

  always #0.5 clk_sample = !clk_sample;

  int failures = 0;
  int checked_edges = 0;
  int clocked_edges = 0;
  int changes = 0;
  int reset_edges = 0;
  int scan_edges = 0;
  int held_edges = 0;
  int cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%t cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // reference registers of the lane, as after the latest edge
  logic               reset_pin = 1'bx;
  logic               reset_fanout = 1'bx;
  logic [6*WIDTH-1:0] coef_port = 'x;
  logic [6*WIDTH-1:0] coef_before = 'x;
  logic [6*WIDTH-1:0] coef_copy = 'x;
  logic               expected_clock = 1'bx;

  // the copies' clock rises at an edge only after an edge at which the lane coefficient register
  // changed, while the fan-out reset is asserted, or in scan
  always @(posedge clk_sample) begin
    logic changed;
    changed = coef_port != coef_before;
    expected_clock = scan_en | changed | !reset_fanout;
    if (!$isunknown(expected_clock)) begin
      checked_edges++;
      clocked_edges += expected_clock;
      changes += (changed === 1'b1) && reset_fanout && !scan_en;
      reset_edges += !reset_fanout;
      scan_edges += scan_en;
      held_edges += !expected_clock;
    end
    coef_copy = reset_fanout ? coef_port : '0;
    coef_before = coef_port;
    coef_port = reset_pin ? coef_data : '0;
    reset_fanout = reset_pin;
    reset_pin = rst_n;
  end

  always @(posedge clk_sample) begin
    #(CLOCK_CHECK);
    if (!$isunknown(expected_clock)) begin
      for (int s = 0; s < 4; s++) begin
        if (copy_clock[s] !== expected_clock) begin
          fail($sformatf("copy %0d clock %b in the high phase, expected %b", s, copy_clock[s], expected_clock));
        end
      end
    end
  end

  always @(negedge clk_sample) begin
    if (!$isunknown(coef_copy)) begin
      for (int s = 0; s < 4; s++) begin
        if (copy_clock[s] !== 1'b0) begin
          fail($sformatf("copy %0d clock %b in the low phase", s, copy_clock[s]));
        end
        if (copy[s] !== coef_copy) begin
          fail($sformatf("copy %0d holds %h, an ungated copy %h", s, copy[s], coef_copy));
        end
      end
    end
  end

  // stimulus, driven after each edge

  function automatic logic [6*WIDTH-1:0] random_coefficients();
    logic [6*WIDTH-1:0] value;
    for (int i = 0; i < 6; i++) begin
      value[WIDTH*i+:WIDTH] = WIDTH'($urandom());
    end
    return value;
  endfunction

  task automatic next_cycle();
    @(posedge clk_sample);
    #(INPUT_DELAY);
    cycle++;
    if (rst_n === 1'b1) begin
      for (int word = 0; word < 4; word++) begin
        stokes_data[32*word+:32] = $urandom();
      end
      stokes_valid = 1'b1;
    end else begin
      stokes_data = 'x;
      stokes_valid = 1'bx;
    end
  endtask

  task automatic hold(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // a new coefficient word every interval cycles
  task automatic traffic(input int cycles, input int interval);
    repeat (cycles) begin
      next_cycle();
      if (cycle % interval == 0) begin
        coef_data = random_coefficients();
      end
    end
  endtask

  task automatic reset_lane(input int cycles);
    next_cycle();
    rst_n = 1'b0;
    repeat (cycles - 1) begin
      next_cycle();
    end
    next_cycle();
    rst_n = 1'b1;
  endtask

  initial begin
    logic [6*WIDTH-1:0] first;

    $timeformat(-9, 1, " ns", 0);

    // assertions stay off until the power-up reset has reached the copies, which start unknown
    $assertoff(0, dut);
    hold(4);
    next_cycle();
    rst_n = 1'b0;
    phase_align = 1'b1;
    hold(3);
    phase_align = 1'b0;
    hold(RESET_CYCLES - 4);
    first = random_coefficients();
    next_cycle();
    rst_n = 1'b1;
    coef_data = first;
    hold(3);
    $asserton(0, dut);
    $display("%t: power-up reset released with a constant coefficient", $realtime);

    // constant, then a new word every fourth cycle as the tracker sends them, then every cycle
    hold(40);
    traffic(200, 4);
    traffic(60, 1);

    // every bit changes alone, and the word returns to an earlier value
    for (int bit_index = 0; bit_index < 6 * WIDTH; bit_index++) begin
      next_cycle();
      coef_data[bit_index] = !coef_data[bit_index];
      hold(bit_index % 3);
    end
    next_cycle();
    coef_data = first;
    hold(6);

    // resets in mid-traffic
    for (int length = 1; length <= 4; length++) begin
      traffic(9, 1);
      reset_lane(length);
      traffic(20, 4);
    end
    traffic(5, 1);
    reset_lane(RESET_CYCLES);
    $display("%t: resets of 1 to 4 and %0d cycles in traffic", $realtime, RESET_CYCLES);

    // release with a zero coefficient, and with the word held before the reset
    next_cycle();
    coef_data = '0;
    reset_lane(3);
    hold(20);
    next_cycle();
    coef_data = first;
    hold(10);
    reset_lane(2);
    hold(20);

    // realignment and divider reset in traffic, which leave the resets alone
    traffic(7, 4);
    phase_align = 1'b1;
    traffic(1, 4);
    phase_align = 1'b0;
    traffic(21, 4);
    phase_align = 1'b1;
    traffic(3, 4);
    phase_align = 1'b0;
    traffic(30, 4);

    // shift keeps the gates open
    hold(5);
    scan_en = 1'b1;
    hold(10);
    scan_en = 1'b0;
    hold(10);

    $display("%t: %0d edges checked, copies clocked at %0d: %0d changes, %0d in reset, %0d in scan; held at %0d",
             $realtime, checked_edges, clocked_edges, changes, reset_edges, scan_edges, held_edges);
    if (changes < 6 * WIDTH || reset_edges < 2 * RESET_CYCLES || scan_edges != 10 || held_edges < 200) begin
      fail("the run missed a kind of edge");
    end
    $display("fourstate %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #3000;
    $error("time-out");
    $display("fourstate FAIL");
    $finish;
  end

endmodule
