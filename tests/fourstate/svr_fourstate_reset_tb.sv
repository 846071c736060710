`timescale 1ns/1ps

module svr_fourstate_reset_tb;

  localparam int RESET_CYCLES = 12;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] GAIN = 12'h008;
  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;

  svr_fourstate_harness u_harness ();

  int  failures = 0;
  int  checked_edges = 0;
  bit  checking = 1'b0;
  bit  data_checking = 1'b0;
  bit  fabric_checking = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%t edge %0d: %s", $realtime, u_harness.edge_number, message);
    end
  endtask

  task automatic expect_known(input string name, input bit unknown);
    if (unknown) begin
      fail({name, " unknown"});
    end
  endtask

  // control outputs and divided-domain registers, sampled in the middle of every sample cycle
  always @(negedge u_harness.clk_sample) begin
    if (checking) begin
      checked_edges++;

      // top ports
      expect_known("blk_valid", $isunknown(u_harness.blk_valid));
      expect_known("blk_start", $isunknown(u_harness.blk_start));
      expect_known("blk_clk", $isunknown(u_harness.blk_clk));
      expect_known("ahb_hreadyout", $isunknown(u_harness.ahb_hreadyout));
      expect_known("ahb_hresp", $isunknown(u_harness.ahb_hresp));
      expect_known("scan_out", $isunknown(u_harness.scan_out));

      // lane ports
      expect_known("u_lane0.quarter_phase", $isunknown(u_harness.dut.u_lane0.quarter_phase));
      expect_known("u_lane1.quarter_phase", $isunknown(u_harness.dut.u_lane1.quarter_phase));
      expect_known("u_lane2.quarter_phase", $isunknown(u_harness.dut.u_lane2.quarter_phase));
      expect_known("u_lane3.quarter_phase", $isunknown(u_harness.dut.u_lane3.quarter_phase));
      expect_known("u_lane0.field_valid", $isunknown(u_harness.dut.u_lane0.field_valid));
      expect_known("u_lane1.field_valid", $isunknown(u_harness.dut.u_lane1.field_valid));
      expect_known("u_lane2.field_valid", $isunknown(u_harness.dut.u_lane2.field_valid));
      expect_known("u_lane3.field_valid", $isunknown(u_harness.dut.u_lane3.field_valid));
      expect_known("u_lane0.sum_full", $isunknown(u_harness.dut.u_lane0.sum_full));
      expect_known("u_lane1.sum_full", $isunknown(u_harness.dut.u_lane1.sum_full));
      expect_known("u_lane2.sum_full", $isunknown(u_harness.dut.u_lane2.sum_full));
      expect_known("u_lane3.sum_full", $isunknown(u_harness.dut.u_lane3.sum_full));

      // dividers
      expect_known("u_clocks.half_count", $isunknown(u_harness.dut.u_clocks.half_count));
      expect_known("u_clocks.quarter_count", $isunknown(u_harness.dut.u_clocks.quarter_count));
      expect_known("u_clocks.quarter_hold", $isunknown(u_harness.dut.u_clocks.quarter_hold));
      expect_known("u_lane0 divider", $isunknown({u_harness.dut.u_lane0.u_clocks.count, u_harness.dut.u_lane0.u_clocks.hold}));
      expect_known("u_lane1 divider", $isunknown({u_harness.dut.u_lane1.u_clocks.count, u_harness.dut.u_lane1.u_clocks.hold}));
      expect_known("u_lane2 divider", $isunknown({u_harness.dut.u_lane2.u_clocks.count, u_harness.dut.u_lane2.u_clocks.hold}));
      expect_known("u_lane3 divider", $isunknown({u_harness.dut.u_lane3.u_clocks.count, u_harness.dut.u_lane3.u_clocks.hold}));

      // lane quarter-rate sum registers
      expect_known("u_lane0 sums", $isunknown({u_harness.dut.u_lane0.sum_s0, u_harness.dut.u_lane0.sum_s1, u_harness.dut.u_lane0.sum_s2, u_harness.dut.u_lane0.sum_s3}));
      expect_known("u_lane1 sums", $isunknown({u_harness.dut.u_lane1.sum_s0, u_harness.dut.u_lane1.sum_s1, u_harness.dut.u_lane1.sum_s2, u_harness.dut.u_lane1.sum_s3}));
      expect_known("u_lane2 sums", $isunknown({u_harness.dut.u_lane2.sum_s0, u_harness.dut.u_lane2.sum_s1, u_harness.dut.u_lane2.sum_s2, u_harness.dut.u_lane2.sum_s3}));
      expect_known("u_lane3 sums", $isunknown({u_harness.dut.u_lane3.sum_s0, u_harness.dut.u_lane3.sum_s1, u_harness.dut.u_lane3.sum_s2, u_harness.dut.u_lane3.sum_s3}));

      // tracker, top quarter rate
      expect_known("u_tracker configuration", $isunknown({u_harness.dut.u_tracker.config_track_enable, u_harness.dut.u_tracker.config_step, u_harness.dut.u_tracker.config_gain, u_harness.dut.u_tracker.config_floor}));
      expect_known("u_tracker input register", $isunknown({u_harness.dut.u_tracker.input_s0, u_harness.dut.u_tracker.input_s1, u_harness.dut.u_tracker.input_s2, u_harness.dut.u_tracker.input_s3, u_harness.dut.u_tracker.input_full}));
      expect_known("u_tracker totals", $isunknown({u_harness.dut.u_tracker.total_s0, u_harness.dut.u_tracker.total_s1, u_harness.dut.u_tracker.total_s2, u_harness.dut.u_tracker.total_s3, u_harness.dut.u_tracker.window_ok}));
      expect_known("u_tracker rotation", $isunknown({u_harness.dut.u_tracker.rotation_w, u_harness.dut.u_tracker.rotation_x, u_harness.dut.u_tracker.rotation_y, u_harness.dut.u_tracker.rotation_z, u_harness.dut.u_tracker.carrier_power}));
      expect_known("u_tracker coef_data", $isunknown(u_harness.dut.u_tracker.coef_data));

      // framer reader, top half rate
      expect_known("u_framer reader", $isunknown({u_harness.dut.u_framer.read_active, u_harness.dut.u_framer.read_beat, u_harness.dut.u_framer.read_base, u_harness.dut.u_framer.read_address, u_harness.dut.u_framer.blocks_started, u_harness.dut.u_framer.read_block_valid}));
      expect_known("u_framer output control", $isunknown({u_harness.dut.u_framer.beat_pending, u_harness.dut.u_framer.beat_pending_first, u_harness.dut.u_framer.beat_pending_valid}));
    end

    // The read path has no reset, so it is known only once a block has been read.
    if (checking && u_harness.dut.u_framer.beat_pending === 1'b1 && u_harness.dut.u_framer.half_edge === 1'b1) begin
      data_checking <= 1'b1;
    end

    if (data_checking) begin
      expect_known("blk_data", $isunknown(u_harness.blk_data));
      expect_known("u_framer read_data", $isunknown(u_harness.dut.u_framer.read_data));
    end
  end

  always @(negedge u_harness.clk_fabric) begin
    if (fabric_checking) begin
      expect_known("ahb_hrdata", $isunknown(u_harness.ahb_hrdata));
    end
  end

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    $display("%t: read 0x%03h = %h", $realtime, address, value);
    if ($isunknown(value)) begin
      fail($sformatf("read of 0x%03h returned %h", address, value));
    end
  endtask

  task automatic read_known(input logic [11:0] address);
    logic [31:0] value;
    u_harness.ahb_read(address, value);
    expect_read(address, value);
  endtask

  initial begin
    logic [31:0] status;

    // Assertions stay off until the power-up reset has ended, because the framer's checks take an
    // unknown reset as active.
    $assertoff(0, u_harness.dut);

    // power-up with both resets
    repeat (6) @(negedge u_harness.clk_sample);
    fork
      u_harness.reset_datapath(RESET_CYCLES);
      u_harness.reset_fabric(FABRIC_RESET_CYCLES);
    join
    u_harness.wait_edge(13);
    checking = 1'b1;
    fabric_checking = 1'b1;
    $asserton(0, u_harness.dut);
    $display("%t: power-up reset released, datapath out of reset at edge 13", $realtime);
    read_known(STATUS);

    // traffic and a configuration transfer
    repeat (40) @(negedge u_harness.clk_sample);
    u_harness.ahb_write(GAIN, 32'h0000_0014);
    read_known(STATUS);
    repeat (200) @(negedge u_harness.clk_sample);

    // datapath reset alone, with a realignment in flight
    u_harness.ahb_write(COMMAND, 32'h0000_0001);
    repeat (3) @(negedge u_harness.clk_sample);
    u_harness.reset_datapath(RESET_CYCLES);
    u_harness.wait_edge(13);
    $display("%t: datapath reset alone released", $realtime);
    read_known(STATUS);
    repeat (200) @(negedge u_harness.clk_sample);

    // fabric reset alone, during a configuration transfer
    u_harness.ahb_write(CONTROL, 32'h0000_0041);
    repeat (2) @(negedge u_harness.clk_fabric);
    u_harness.reset_fabric_then_read(FABRIC_RESET_CYCLES, STATUS, status);
    $display("%t: fabric reset alone released", $realtime);
    expect_read(STATUS, status);
    read_known(GAIN);
    repeat (300) @(negedge u_harness.clk_sample);

    if (!data_checking) begin
      fail("no block was read, so the read path was never checked");
    end
    $display("%t: %0d sample edges checked, %0d failures", $realtime, checked_edges, failures);
    $display("fourstate %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #5000;
    $error("time-out");
    $display("fourstate FAIL");
    $finish;
  end

endmodule
