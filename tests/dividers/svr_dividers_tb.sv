`timescale 1ns/1ps

module svr_dividers_tb;

  localparam int RESET_CYCLES = 12;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int FORCED_EDGE = 3;
  localparam int FIRST_COUNT_EDGE = 5;
  localparam int SETTLE_CYCLES = 200;
  localparam int SETTLE_EDGES = 10;
  localparam int MAX_REALIGNMENTS = 40;
  localparam int REPORT_LIMIT = 20;
  localparam real TIMEOUT_NS = 40000.0;

  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;

  svr_fourstate_harness u_harness ();

  // divider outputs at the clock muxes, whose cells keep their names in the netlists
  wire top_half;
  wire top_quarter;
  wire [3:0] lane_quarter;

`ifdef NETLIST
  assign top_half = u_harness.dut.\u_clocks.u_half_mux.u_cell .Y;
  assign top_quarter = u_harness.dut.\u_clocks.u_quarter_mux.u_cell .Y;
  assign lane_quarter[0] = u_harness.dut.u_lane0.\u_clocks.u_quarter_mux.u_cell .Y;
  assign lane_quarter[1] = u_harness.dut.u_lane1.\u_clocks.u_quarter_mux.u_cell .Y;
  assign lane_quarter[2] = u_harness.dut.u_lane2.\u_clocks.u_quarter_mux.u_cell .Y;
  assign lane_quarter[3] = u_harness.dut.u_lane3.\u_clocks.u_quarter_mux.u_cell .Y;
`else
  assign top_half = u_harness.dut.u_clocks.u_half_mux.u_cell.Y;
  assign top_quarter = u_harness.dut.u_clocks.u_quarter_mux.u_cell.Y;
  assign lane_quarter[0] = u_harness.dut.u_lane0.u_clocks.u_quarter_mux.u_cell.Y;
  assign lane_quarter[1] = u_harness.dut.u_lane1.u_clocks.u_quarter_mux.u_cell.Y;
  assign lane_quarter[2] = u_harness.dut.u_lane2.u_clocks.u_quarter_mux.u_cell.Y;
  assign lane_quarter[3] = u_harness.dut.u_lane3.u_clocks.u_quarter_mux.u_cell.Y;
`endif

  int failures = 0;
  int checked_edges = 0;
  bit checking = 1'b0;

  // The counts follow edge r at which the divider reset was last seen low: after edge r+i the /4 count is
  // i mod 4 (clock high at 2 and 3) and the /2 count (i+1) mod 2 (clock high for even i). A realignment
  // moves r to the edge after the pulse, holding the /4 for (r' - r) mod 4 edges.
  int phase_edge = FIRST_COUNT_EDGE;
  bit phase_known = 1'b0;
  bit realign_pending = 1'b0;
  int settle_until = -1;
  int quarter_run = 0;
  logic quarter_last = 1'bx;
  logic half_last = 1'bx;
  logic history_quarter [4];
  logic history_half [4];

  int shifts [4] = '{0, 0, 0, 0};
  int write_counts [4] = '{0, 0, 0, 0};

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%t edge %0d: %s", $realtime, u_harness.edge_number, message);
    end
  endtask

  function automatic logic expected_quarter(int edge_index, int base);
    return ((((edge_index - base) % 4) + 4) % 4) >= 2;
  endfunction

  function automatic logic expected_half(int edge_index, int base);
    return ((((edge_index - base) % 2) + 2) % 2) == 0;
  endfunction

  function automatic string outputs();
    return $sformatf("/2 %b, /4 %b, lanes %b", top_half, top_quarter, lane_quarter);
  endfunction

  // the phase that the last four edges show, or -1
  function automatic int observed_phase(int edge_index);
    int found;
    found = -1;
    for (int base = 0; base < 4; base++) begin
      bit agrees;
      agrees = 1'b1;
      for (int back = 0; back < 4; back++) begin
        if (history_quarter[back] !== expected_quarter(edge_index - back, base)
            || history_half[back] !== expected_half(edge_index - back, base)) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        found = base;
      end
    end
    return found;
  endfunction

  always @(negedge u_harness.clk_sample) begin
    automatic int edge_index = u_harness.edge_number;

    for (int back = 3; back > 0; back--) begin
      history_quarter[back] = history_quarter[back - 1];
      history_half[back] = history_half[back - 1];
    end
    history_quarter[0] = top_quarter;
    history_half[0] = top_half;

    // the last two edges of the divider reset force the counts, and the first count edge is 5
    if (checking && edge_index >= FORCED_EDGE) begin
      checked_edges++;
      if ($isunknown({top_half, top_quarter, lane_quarter})) begin
        fail($sformatf("unknown divider output (%s)", outputs()));
      end else begin
        if (lane_quarter != {4{top_quarter}}) begin
          fail($sformatf("lane /4 out of phase with the top /4 (%s)", outputs()));
        end

        // every quarter edge is a half edge, and a divided cycle is never shortened
        if (edge_index > FIRST_COUNT_EDGE) begin
          if (quarter_last === 1'b0 && top_quarter && !(half_last === 1'b0 && top_half)) begin
            fail($sformatf("/4 rose without the /2 (%s)", outputs()));
          end
          if (top_quarter === quarter_last) begin
            quarter_run++;
          end else begin
            if (quarter_run < 2) begin
              fail($sformatf("/4 %s for %0d sample cycle", quarter_last ? "high" : "low", quarter_run));
            end
            quarter_run = 1;
          end
        end else begin
          quarter_run = 2;
        end

        if (edge_index < FIRST_COUNT_EDGE) begin
          if (top_quarter !== 1'b1 || top_half !== 1'b0) begin
            fail($sformatf("dividers not forced before edge %0d (%s)", FIRST_COUNT_EDGE, outputs()));
          end
        end else if (settle_until >= 0) begin
          if (edge_index >= settle_until) begin
            int base;
            base = observed_phase(edge_index);
            if (base < 0) begin
              fail($sformatf("no steady phase %0d edges after a realignment (%s)", SETTLE_EDGES, outputs()));
            end else begin
              shifts[(base - phase_edge % 4 + 4) % 4]++;
              $display("%t edge %0d: realignment held the dividers %0d edges", $realtime, edge_index,
                       (base - phase_edge % 4 + 4) % 4);
              phase_edge = base;
            end
            settle_until = -1;
          end
        end else if (top_quarter !== expected_quarter(edge_index, phase_edge)
                     || top_half !== expected_half(edge_index, phase_edge)) begin
          if (realign_pending) begin
            realign_pending = 1'b0;
            settle_until = edge_index + SETTLE_EDGES;
          end else begin
            fail($sformatf("dividers out of phase with edge %0d (%s)", phase_edge, outputs()));
          end
        end
      end
      quarter_last = top_quarter;
      half_last = top_half;
    end
  end

  task automatic read_status(output logic [31:0] value);
    u_harness.ahb_read(STATUS, value);
    if ($isunknown(value)) begin
      fail($sformatf("STATUS read %h", value));
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 40);
    if (status[0] !== 1'b0) begin
      fail($sformatf("BUSY still set %s", what));
    end
  endtask

  // minimum datapath reset, released with checking from edge 0 after it
  task automatic datapath_reset();
    checking = 1'b0;
    u_harness.reset_datapath(RESET_CYCLES);
    u_harness.wait_edge(0);
    phase_edge = FIRST_COUNT_EDGE;
    realign_pending = 1'b0;
    settle_until = -1;
    quarter_last = 1'bx;
    half_last = 1'bx;
    checking = 1'b1;
  endtask

  initial begin
    logic [31:0] status;
    int realignments;
    int count;

    $assertoff(0, u_harness.dut);

    // power-up from an unknown state, both resets at their minimum length
    repeat (6) @(negedge u_harness.clk_sample);
    fork
      datapath_reset();
      u_harness.reset_fabric(FABRIC_RESET_CYCLES);
    join
    u_harness.wait_edge(13);
    $asserton(0, u_harness.dut);
    repeat (SETTLE_CYCLES) @(negedge u_harness.clk_sample);
    $display("%t: dividers in phase after the power-up reset", $realtime);

    // Realign until writes have been taken at each /4 count and have held the dividers for 0 to 3 edges.
    // The fabric clock is not related to the sample clock, so a growing wait before each write steps
    // its phase.
    realignments = 0;
    while ((write_counts[0] == 0 || write_counts[1] == 0 || write_counts[2] == 0 || write_counts[3] == 0
            || shifts[0] == 0 || shifts[1] == 0 || shifts[2] == 0 || shifts[3] == 0)
           && realignments < MAX_REALIGNMENTS) begin
      repeat (realignments) @(negedge u_harness.clk_sample);
      fork
        u_harness.ahb_write(COMMAND, 32'h0000_0001);
        begin
          @(negedge u_harness.clk_fabric);
          repeat (2) @(posedge u_harness.clk_fabric);
          count = (u_harness.edge_number - phase_edge) % 4;
          write_counts[count]++;
          realign_pending = 1'b1;
        end
      join
      realignments++;
      wait_idle("after a realignment");
      repeat (SETTLE_EDGES + 12) @(negedge u_harness.clk_sample);
      if (settle_until >= 0) begin
        fail("a realignment did not settle");
      end
      if (realign_pending) begin
        realign_pending = 1'b0;
        shifts[0]++;
        $display("%t edge %0d: realignment held the dividers 0 edges", $realtime, u_harness.edge_number);
      end
    end
    $display("%0d realignments, written at /4 counts 0 to 3: %0d %0d %0d %0d, holds of 0 to 3 edges: %0d %0d %0d %0d",
             realignments, write_counts[0], write_counts[1], write_counts[2], write_counts[3], shifts[0], shifts[1],
             shifts[2], shifts[3]);
    for (int index = 0; index < 4; index++) begin
      if (write_counts[index] == 0) begin
        fail($sformatf("no realignment written at /4 count %0d", index));
      end
      if (shifts[index] == 0) begin
        fail($sformatf("no realignment held the dividers %0d edges", index));
      end
    end

    // the minimum reset again, entered at each /4 count
    for (int target = 0; target < 4; target++) begin
      while ((u_harness.edge_number - phase_edge + 1) % 4 != target) begin
        @(negedge u_harness.clk_sample);
      end
      datapath_reset();
      u_harness.wait_edge(40);
      $display("%t: dividers in phase after a reset entered at /4 count %0d", $realtime, target);
    end
    repeat (SETTLE_CYCLES) @(negedge u_harness.clk_sample);

    read_status(status);
    if (status[3:0] !== 4'b0000) begin
      fail($sformatf("STATUS %h at the end, expected BUSY, REFUSED, PHASE_MISMATCH and DP_RESET low", status));
    end
    if (checked_edges < 800) begin
      fail($sformatf("only %0d edges checked", checked_edges));
    end

    $display("%t: %0d sample edges checked, %0d failures", $realtime, checked_edges, failures);
    $display("dividers %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $error("time-out");
    $display("dividers FAIL");
    $finish;
  end

endmodule
