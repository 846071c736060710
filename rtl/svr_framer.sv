module svr_framer #(
  // depth of each SRAM, which sets the memory organization: 64 gives sixteen 64x64 macros (release 1.4),
  // 128 gives eight 128x64 macros (derivative RF128)
  parameter int SRAM_DEPTH = 64
) (
  input  logic          sample_clock,
  input  logic          half_clock,
  input  logic          rst_n,
  input  logic          half_rst_n,
  input  logic          half_edge,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [255:0]  field_data,
  input  logic [3:0]    field_valid,
  output logic [1023:0] blk_data,
  output logic          blk_valid,
  output logic          blk_start
);

  localparam int SRAMS = 1024 / SRAM_DEPTH;
  localparam int GROUPS = SRAMS / 4;
  localparam int ADDRESS_BITS = $clog2(SRAM_DEPTH);
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [255:0]  input_data;
  logic          all_valid;
  logic          running;
  logic          write_active;
  logic [7:0]    write_cycle;
  logic [ADDRESS_BITS-1:0] write_address;
  logic          write_start;
  logic [GROUPS-1:0] write_group;
  logic [SRAMS-1:0] write_enable;
  logic [3:0]    valid_run;
  logic [3:0]    block_countdown;
  logic          block_end;
  logic          block_complete;
  logic [1:0]    blocks_written;
  logic [1:0]    blocks_published;
  logic [3:0]    block_valid_store;
  logic [1:0]    blocks_started;
  logic          start_block;
  logic          read_active;
  logic [1:0]    read_beat;
  logic [5:0]    read_base;
  logic [5:0]    read_address;
  logic          read_block_valid;
  logic          beat_pending;
  logic          beat_pending_first;
  logic          beat_pending_valid;
  logic [1023:0] read_data;
  logic          checks_armed = 1'b0;

  // framer input register
  always_ff @(posedge sample_clock) begin
    input_data <= field_data;
  end

  // the lane valids are combined ahead of the register so that the write enables start from one flop
  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      all_valid <= 1'b0;
    end else begin
      all_valid <= &field_valid;
    end
  end

  // write counter
  assign write_active = running || all_valid;
  assign write_address = write_cycle[7 -: ADDRESS_BITS];

  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      running <= 1'b0;
      write_cycle <= 8'd0;
    end else if (write_active) begin
      running <= 1'b1;
      write_cycle <= write_cycle + 8'd1;
    end
  end

  // write enables
  // group s (SRAMs 4s to 4s+3) writes in the cycles with t mod GROUPS = s; the enables of a running counter come
  // straight from registers set one cycle ahead, so only the first write of group 0 depends on all_valid
  assign write_start = !running && all_valid;

  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      write_group <= 4'd0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        write_group[group] <= write_active && (write_cycle[GROUP_BITS-1:0] + GROUP_BITS'(1) == GROUP_BITS'(group));
      end
    end
  end

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      write_enable[sram] = write_group[sram / 4] || ((sram < 4) && write_start);
    end
  end

  // block end and validity
  assign block_end = write_active && (block_countdown == 4'd0);
  assign block_complete = all_valid && (valid_run == 4'd15);

  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      block_countdown <= 4'd15;
      valid_run <= 4'd0;
    end else if (write_active) begin
      if (block_countdown == 4'd0) begin
        block_countdown <= 4'd11;
      end else begin
        block_countdown <= block_countdown - 4'd1;
      end
      if (!all_valid) begin
        valid_run <= 4'd0;
      end else if (valid_run != 4'd15) begin
        valid_run <= valid_run + 4'd1;
      end
    end
  end

  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      blocks_written <= 2'd0;
    end else if (block_end) begin
      blocks_written <= blocks_written + 2'd1;
    end
  end

  // the reader sees the count change only at sample edges that are not half-rate edges, so the
  // simulated RTL and the layout start a block at the same half-rate edge
  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      blocks_published <= 2'd0;
    end else if (!half_edge) begin
      blocks_published <= blocks_written + 2'(block_end);
    end
  end

  always_ff @(posedge sample_clock) begin
    if (block_end) begin
      block_valid_store[blocks_written] <= block_complete;
    end
  end

  // memories
  // Sixteen 64x64 SRAMs (SRAM_DEPTH 64): SRAM i holds the words w with w mod 16 = i at address (w >> 4) mod 64 and
  // is read at half rate. Each block holds the cells of one SRAM, named as in release 1.4, where they sat in a
  // wrapper instance of the same name: the write and read clock gates, the tie of the write mask and the macro.
  if (SRAM_DEPTH == 64) begin : u_sram0
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[0]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[63:0]),
      .wdata_in(input_data[63:0]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[0]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram1
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[1]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[127:64]),
      .wdata_in(input_data[127:64]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[1]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram2
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[2]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[191:128]),
      .wdata_in(input_data[191:128]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[2]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram3
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[3]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[255:192]),
      .wdata_in(input_data[255:192]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[3]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram4
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[4]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[319:256]),
      .wdata_in(input_data[63:0]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[4]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram5
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[5]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[383:320]),
      .wdata_in(input_data[127:64]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[5]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram6
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[6]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[447:384]),
      .wdata_in(input_data[191:128]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[6]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram7
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[7]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[511:448]),
      .wdata_in(input_data[255:192]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[7]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram8
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[8]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[575:512]),
      .wdata_in(input_data[63:0]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[8]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram9
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[9]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[639:576]),
      .wdata_in(input_data[127:64]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[9]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram10
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[10]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[703:640]),
      .wdata_in(input_data[191:128]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[10]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram11
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[11]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[767:704]),
      .wdata_in(input_data[255:192]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[11]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram12
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[12]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[831:768]),
      .wdata_in(input_data[63:0]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[12]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram13
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[13]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[895:832]),
      .wdata_in(input_data[127:64]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[13]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram14
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[14]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[959:896]),
      .wdata_in(input_data[191:128]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[14]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  if (SRAM_DEPTH == 64) begin : u_sram15
    logic gated_write_clock;
    logic gated_read_clock;
    logic mask_high;

    svr_clock_gate u_write_gate (
      .clk(sample_clock),
      .enable(write_enable[15]),
      .test_enable(scan_en),
      .clk_gated(gated_write_clock)
    );

    svr_clock_gate u_read_gate (
      .clk(half_clock),
      .enable(read_active),
      .test_enable(scan_en),
      .clk_gated(gated_read_clock)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(mask_high)
    );

    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[1023:960]),
      .wdata_in(input_data[255:192]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wmask_in({64{mask_high}}),
      .wen_in(write_enable[15]),
      .ren_in(read_active),
      .wclk(gated_write_clock),
      .rclk(gated_read_clock)
    );
  end

  // Eight 128x64 SRAMs (SRAM_DEPTH 128): SRAM i holds the words w with w mod 8 = i at address (w >> 3) mod 128.
  // Beat j of block b is two reads of all eight, rows 6b+2j and 6b+2j+1, in the sample cycles that end at a
  // half-rate edge and at the sample edge after it. Both reads take their row from a sample-domain copy of the
  // reader, loaded at the sample edges between half-rate edges, so it holds the address that the reader took at
  // the last half-rate edge through both reads. The first read waits in the staging register, and the output
  // register takes the staging register and the second read at the next half-rate edge, as the 64-deep
  // organization takes its single read.
  if (SRAM_DEPTH == 128) begin : g_rf128
    logic                    copy_active;
    logic [5:0]              copy_address;
    logic                    second_read;
    logic                    read_cycle;
    logic                    staging_enable;
    logic                    staging_clock;
    logic [ADDRESS_BITS-1:0] sram_read_address;
    logic [511:0]            macro_data;
    logic [511:0]            staging;

    always_ff @(posedge sample_clock) begin
      if (!rst_n) begin
        copy_active <= 1'b0;
      end else if (!half_edge) begin
        copy_active <= read_active;
      end
    end

    always_ff @(posedge sample_clock) begin
      if (!half_edge) begin
        copy_address <= read_address;
      end
    end

    // the sample edge after a half-rate edge
    always_ff @(posedge sample_clock) begin
      second_read <= half_edge;
    end

    // In test mode every root carries clk_scan and a beat has one sample edge, so the macros read the reader's
    // row at every edge, as the 64-deep organization does, and both halves of the beat carry that read. Through
    // the copy, the first beats after a reset would carry the staging register and read data of no read.
    assign read_cycle = test_mode ? read_active : copy_active && (half_edge || second_read);
    assign sram_read_address = test_mode ? {read_address, 1'b0} : {copy_address, second_read};
    assign staging_enable = copy_active && second_read;

    svr_clock_gate u_staging_gate (
      .clk(sample_clock),
      .enable(staging_enable),
      .test_enable(scan_en),
      .clk_gated(staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      staging <= macro_data;
    end

    assign read_data = {macro_data, test_mode ? macro_data : staging};

    svr_sram_128x64 u_sram0 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[0]),
      .write_address(write_address),
      .write_data(input_data[63:0]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[63:0])
    );

    svr_sram_128x64 u_sram1 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[1]),
      .write_address(write_address),
      .write_data(input_data[127:64]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[127:64])
    );

    svr_sram_128x64 u_sram2 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[2]),
      .write_address(write_address),
      .write_data(input_data[191:128]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[191:128])
    );

    svr_sram_128x64 u_sram3 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[3]),
      .write_address(write_address),
      .write_data(input_data[255:192]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[255:192])
    );

    svr_sram_128x64 u_sram4 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[4]),
      .write_address(write_address),
      .write_data(input_data[63:0]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[319:256])
    );

    svr_sram_128x64 u_sram5 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[5]),
      .write_address(write_address),
      .write_data(input_data[127:64]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[383:320])
    );

    svr_sram_128x64 u_sram6 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[6]),
      .write_address(write_address),
      .write_data(input_data[191:128]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[447:384])
    );

    svr_sram_128x64 u_sram7 (
      .write_clock(sample_clock),
      .read_clock(sample_clock),
      .scan_en(scan_en),
      .write_enable(write_enable[7]),
      .write_address(write_address),
      .write_data(input_data[255:192]),
      .read_enable(read_cycle),
      .read_address(sram_read_address),
      .read_data(macro_data[511:448])
    );

    // ring check of the eight SRAMs, on the addresses that the macros see
    for (genvar sram = 0; sram < 8; sram++) begin : g_collision_check
      assert property (@(posedge sample_clock) disable iff (rst_n !== 1'b1 || !checks_armed)
        !(write_enable[sram] && read_cycle && (write_address == sram_read_address)))
        else $error("sram %0d read and written at address %0d", sram, write_address);
    end
  end

  // half-rate reader
  // one idle half cycle is enough to start the next block: blocks are ready every six half cycles, so the gap is
  // two in steady state, and the shorter gap lets the reader catch up after a realignment lengthened a half cycle
  assign start_block = !read_active && (blocks_started != blocks_published);

  always_ff @(posedge half_clock) begin
    if (!half_rst_n) begin
      read_active <= 1'b0;
      read_beat <= 2'd0;
      read_base <= 6'd0;
      read_address <= 6'd0;
      blocks_started <= 2'd0;
      read_block_valid <= 1'b0;
    end else if (start_block) begin
      read_active <= 1'b1;
      read_beat <= 2'd0;
      read_base <= read_base + 6'd3;
      read_address <= read_base;
      blocks_started <= blocks_started + 2'd1;
      read_block_valid <= block_valid_store[blocks_started];
    end else if (read_active) begin
      read_active <= (read_beat != 2'd3);
      read_beat <= read_beat + 2'd1;
      read_address <= read_address + 6'd1;
    end
  end

  // output registers
  always_ff @(posedge half_clock) begin
    if (!half_rst_n) begin
      beat_pending <= 1'b0;
      beat_pending_first <= 1'b0;
      beat_pending_valid <= 1'b0;
    end else begin
      beat_pending <= read_active;
      beat_pending_first <= read_active && (read_beat == 2'd0);
      beat_pending_valid <= read_active && read_block_valid;
    end
  end

  always_ff @(posedge half_clock) begin
    if (beat_pending) begin
      blk_data <= read_data;
    end
  end

  always_ff @(posedge half_clock) begin
    if (!half_rst_n) begin
      blk_valid <= 1'b0;
      blk_start <= 1'b0;
    end else begin
      blk_valid <= beat_pending_valid;
      blk_start <= beat_pending_first && beat_pending_valid;
    end
  end

  // ring checks
  // A random start can hold any pointer values, so the checks begin once the half-rate reset has
  // been seen (checks_armed). The flag only serves the assertions and synthesis drops it.
  always @(posedge half_clock) begin
    if (half_rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  if (SRAM_DEPTH == 64) begin : g_collision_check
    for (genvar sram = 0; sram < 16; sram++) begin : g_sram
      assert property (@(posedge sample_clock) disable iff (rst_n !== 1'b1 || !checks_armed)
        !(write_enable[sram] && read_active && (write_address == read_address)))
        else $error("sram %0d read and written at address %0d", sram, write_address);
    end
  end

  assert property (@(posedge half_clock) disable iff (half_rst_n !== 1'b1 || !checks_armed)
    (read_active && (read_beat == 2'd0)) |-> !$past(read_active))
    else $error("block started during another block");

  assert property (@(posedge half_clock) disable iff (half_rst_n !== 1'b1 || !checks_armed)
    (2'(blocks_published - blocks_started) <= 2'd1))
    else $error("reader more than one block behind the writer");

endmodule
