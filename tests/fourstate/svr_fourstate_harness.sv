`timescale 1ns/1ps

module svr_fourstate_harness;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  logic          clk_sample = 1'b0;
  logic          clk_fabric = 1'b0;
  logic          rst_sample_n = 1'bx;
  logic [511:0]  stokes_data = 'x;
  logic [3:0]    stokes_valid = 'x;
  wire  [1023:0] blk_data;
  wire           blk_valid;
  wire           blk_start;
  wire           blk_clk;
  logic          ahb_hsel = 1'bx;
  logic [11:0]   ahb_haddr = 'x;
  logic [1:0]    ahb_htrans = 'x;
  logic          ahb_hwrite = 1'bx;
  logic [2:0]    ahb_hsize = 'x;
  logic [31:0]   ahb_hwdata = 'x;
  logic          ahb_hready = 1'bx;
  logic          ahb_hresetn = 1'bx;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;
  logic [39:0]   scan_in = 'x;
  wire  [39:0]   scan_out;

  // edge_number counts from edge 0 of the latest release and is -1 while the reset is seen low,
  // entry_number counts from edge a of the latest assertion
  int edge_number = -1;
  int entry_number = -1;
  bit source_started = 1'b0;
  bit reset_seen_low = 1'b0;

  svr_top dut (
    .clk_sample(clk_sample),
    .clk_scan(1'b0),
    .clk_fabric(clk_fabric),
    .rst_sample_n(rst_sample_n),
    .stokes_data(stokes_data),
    .stokes_valid(stokes_valid),
    .blk_data(blk_data),
    .blk_valid(blk_valid),
    .blk_start(blk_start),
    .blk_clk(blk_clk),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

  // clocks
  always #0.5 clk_sample = !clk_sample;

  // no fabric edge meets a sample edge
  initial begin
    #0.37;
    forever #1.25 clk_fabric = !clk_fabric;
  end

  // edge numbering
  always @(posedge clk_sample) begin
    if (rst_sample_n !== 1'b1) begin
      if (!reset_seen_low) begin
        entry_number <= 0;
      end else if (entry_number >= 0) begin
        entry_number <= entry_number + 1;
      end
      reset_seen_low <= (rst_sample_n === 1'b0);
      edge_number <= -1;
    end else begin
      if (reset_seen_low) begin
        edge_number <= 0;
      end else if (edge_number >= 0) begin
        edge_number <= edge_number + 1;
      end
      if (entry_number >= 0) begin
        entry_number <= entry_number + 1;
      end
      reset_seen_low <= 1'b0;
    end
  end

  // Stokes source
  // Samples are unknown in every port cycle that the design must ignore: from a+4 after the reset
  // is first seen low until port cycle 11 after its release, and before the first reset.
  always @(negedge clk_sample) begin
    if (edge_number >= 12) begin
      source_started = 1'b1;
    end
    if (source_started && (edge_number >= 12 || (edge_number < 0 && entry_number <= 3))) begin
      for (int word = 0; word < 16; word++) begin
        stokes_data[32*word+:32] = $urandom;
      end
      stokes_valid = ($urandom_range(63) != 0) ? 4'hf : 4'($urandom);
    end else begin
      stokes_data = 'x;
      stokes_valid = 'x;
    end
  end

  // resets
  task automatic reset_datapath(input int cycles);
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    repeat (cycles) @(negedge clk_sample);
    rst_sample_n = 1'b1;
  endtask

  task automatic reset_fabric(input int cycles);
    @(negedge clk_fabric);
    ahb_hresetn = 1'b0;
    ahb_unknown();
    repeat (cycles) @(negedge clk_fabric);
    ahb_hresetn = 1'b1;
    ahb_idle();
  endtask

  task automatic reset_fabric_then_read(input int cycles, input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_fabric);
    ahb_hresetn = 1'b0;
    ahb_unknown();
    repeat (cycles) @(negedge clk_fabric);
    ahb_hresetn = 1'b1;
    ahb_address(address, 1'b0);
    @(negedge clk_fabric);
    ahb_idle();
    data = ahb_hrdata;
  endtask

  task automatic wait_edge(input int number);
    do begin
      @(negedge clk_sample);
    end while (edge_number < number);
  endtask

  // AHB-Lite master, driving on the falling edge of clk_fabric
  task automatic ahb_unknown();
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'bx;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_address(input logic [11:0] address, input logic write);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = WORD;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_fabric);
    ahb_address(address, 1'b1);
    @(negedge clk_fabric);
    ahb_idle();
    ahb_hwdata = data;
    @(negedge clk_fabric);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_fabric);
    ahb_address(address, 1'b0);
    @(negedge clk_fabric);
    ahb_idle();
    data = ahb_hrdata;
  endtask

endmodule
