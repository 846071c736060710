`timescale 1ns/1ps

module svr_fourstate_phase_tb;

  localparam int RESET_CYCLES = 12;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int FIRST_COUNT_EDGE = 5;
  localparam int SETTLE_CYCLES = 300;
  localparam int MAX_REALIGNMENTS = 32;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;

  svr_fourstate_harness u_harness ();

  wire       top_half = u_harness.dut.u_clocks.half_count;
  wire [1:0] top_quarter = u_harness.dut.u_clocks.quarter_count;
  wire [1:0] lane_quarter [4];
  wire       top_align = u_harness.dut.u_clocks.divider_align;
  wire [3:0] lane_align;

  assign lane_quarter[0] = u_harness.dut.u_lane0.u_clocks.count;
  assign lane_quarter[1] = u_harness.dut.u_lane1.u_clocks.count;
  assign lane_quarter[2] = u_harness.dut.u_lane2.u_clocks.count;
  assign lane_quarter[3] = u_harness.dut.u_lane3.u_clocks.count;
  assign lane_align[0] = u_harness.dut.u_lane0.u_clocks.realign;
  assign lane_align[1] = u_harness.dut.u_lane1.u_clocks.realign;
  assign lane_align[2] = u_harness.dut.u_lane2.u_clocks.realign;
  assign lane_align[3] = u_harness.dut.u_lane3.u_clocks.realign;

  int       failures = 0;
  int       checked_edges = 0;
  int       pulses = 0;
  int       pulse_edge = -1;
  int       pulse_count = 0;
  int       pulse_hold = 0;
  int       table_from = 0;
  int       table_until = 8;
  bit       show_pulse = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%t edge %0d: %s", $realtime, u_harness.edge_number, message);
    end
  endtask

  function automatic string counts();
    return $sformatf("%4d %4d %6d %5d %5d %5d", top_half, top_quarter, lane_quarter[0], lane_quarter[1], lane_quarter[2], lane_quarter[3]);
  endfunction

  // The count after edge e of a divider that saw its reset end at edge r is (e - r) mod 4 for the /4 and
  // (e - r + 1) mod 2 for the /2. After a pulse seen at edge p with the /4 at count c, the /4 holds c for
  // (c + 1) mod 4 edges and then counts as if r = p, while the /2 counts as if r = p at once.
  always @(negedge u_harness.clk_sample) begin
    automatic int    edge_now = u_harness.edge_number;
    automatic int    expected_half;
    automatic int    expected_quarter;
    automatic bit    holding = 1'b0;
    automatic string event_text = "";

    if (edge_now >= FIRST_COUNT_EDGE - 1) begin
      checked_edges++;
      if (pulse_edge < 0) begin
        expected_quarter = (edge_now - FIRST_COUNT_EDGE + 4) % 4;
        expected_half = (expected_quarter + 1) % 2;
      end else begin
        holding = (edge_now - pulse_edge) < pulse_hold;
        expected_quarter = holding ? pulse_count : (edge_now - pulse_edge) % 4;
        expected_half = (edge_now - pulse_edge + 1) % 2;
      end

      if ($isunknown({top_half, top_quarter, lane_quarter[0], lane_quarter[1], lane_quarter[2], lane_quarter[3]})) begin
        fail($sformatf("unknown divider count (/2 /4 lanes: %s)", counts()));
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_quarter[lane] != top_quarter) begin
            fail($sformatf("u_lane%0d /4 count %0d, top /4 count %0d", lane, lane_quarter[lane], top_quarter));
          end
        end
        if (!holding && top_half != (top_quarter + 1) % 2) begin
          fail($sformatf("top /2 count %0d against top /4 count %0d", top_half, top_quarter));
        end
        if (top_quarter != expected_quarter || top_half != expected_half) begin
          fail($sformatf("top counts /2 %0d /4 %0d, expected %0d %0d", top_half, top_quarter, expected_half, expected_quarter));
        end
      end

      // every divider sees the pulse at the same depth
      if ($isunknown({top_align, lane_align}) || lane_align != {4{top_align}}) begin
        fail($sformatf("realignment at the top %b and in the lanes %b", top_align, lane_align));
      end
      if (top_align === 1'b1) begin
        pulses++;
        pulse_edge = edge_now + 1;
        pulse_count = top_quarter;
        pulse_hold = (top_quarter + 1) % 4;
        event_text = "pulse next";
        if (show_pulse) begin
          show_pulse = 1'b0;
          table_from = edge_now;
          table_until = pulse_edge + pulse_hold + 1;
        end
      end
    end

    if (edge_now >= 0 && edge_now < FIRST_COUNT_EDGE) begin
      event_text = "forced";
    end else if (holding) begin
      event_text = "held";
    end
    if (edge_now >= table_from && edge_now <= table_until) begin
      $display("%10.1f %6d %s  %s", $realtime, edge_now, counts(), event_text);
    end
  end

  task automatic read_status(output logic [31:0] value);
    u_harness.ahb_read(STATUS, value);
    if ($isunknown(value)) begin
      fail($sformatf("STATUS read %h", value));
    end
  endtask

  initial begin
    logic [31:0] status;
    int          realignments;
    int          polls;
    int          issue_count;
    bit [3:0]    issue_covered;

    $assertoff(0, u_harness.dut);
    $display("%10s %6s %4s %4s %6s %5s %5s %5s  %s", "time", "edge", "/2", "/4", "lane0", "lane1", "lane2", "lane3", "event");

    // power-up with both resets
    repeat (6) @(negedge u_harness.clk_sample);
    fork
      u_harness.reset_datapath(RESET_CYCLES);
      u_harness.reset_fabric(FABRIC_RESET_CYCLES);
    join
    u_harness.wait_edge(13);
    $asserton(0, u_harness.dut);
    repeat (SETTLE_CYCLES) @(negedge u_harness.clk_sample);

    // Realign until a write has been taken at each of the four counts of the /4. The fabric clock is
    // not related to the sample clock, so a growing wait before each write steps its phase.
    realignments = 0;
    issue_covered = '0;
    while (issue_covered != 4'hf && realignments < MAX_REALIGNMENTS) begin
      repeat (realignments) @(negedge u_harness.clk_sample);
      fork
        u_harness.ahb_write(COMMAND, 32'h0000_0001);
        begin
          @(negedge u_harness.clk_fabric);
          repeat (2) @(posedge u_harness.clk_fabric);
          issue_count = top_quarter;
          show_pulse = !issue_covered[issue_count];
          issue_covered[issue_count] = 1'b1;
        end
      join
      realignments++;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[0] !== 1'b0 && polls < 40);
      if (status[0] !== 1'b0) begin
        fail("BUSY did not clear after a realignment");
      end
      repeat (12) @(negedge u_harness.clk_sample);
      if (pulses != realignments) begin
        fail($sformatf("%0d realignments written, %0d pulses at the dividers", realignments, pulses));
      end
      $display("realignment %0d: written at /4 count %0d, pulse at edge %0d with /4 count %0d, held %0d edges",
               realignments, issue_count, pulse_edge, pulse_count, pulse_hold);
    end
    if (issue_covered != 4'hf) begin
      fail($sformatf("realignments written only at /4 counts %b", issue_covered));
    end
    repeat (SETTLE_CYCLES) @(negedge u_harness.clk_sample);

    read_status(status);
    if (status[3:0] !== 4'b0000) begin
      fail($sformatf("STATUS %h at the end, expected BUSY, REFUSED, PHASE_MISMATCH and DP_RESET low", status));
    end

    $display("%t: %0d realignments, %0d sample edges checked, %0d failures", $realtime, realignments, checked_edges, failures);
    $display("fourstate %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("time-out");
    $display("fourstate FAIL");
    $finish;
  end

endmodule
