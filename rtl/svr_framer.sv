module svr_framer (
  input  logic          sample_clock,
  input  logic          half_clock,
  input  logic          rst_n,
  input  logic          half_rst_n,
  input  logic          half_edge,
  input  logic          scan_en,
  input  logic [255:0]  field_data,
  input  logic [3:0]    field_valid,
  output logic [1023:0] blk_data,
  output logic          blk_valid,
  output logic          blk_start
);

  logic [255:0]  input_data;
  logic          all_valid;
  logic          running;
  logic          write_active;
  logic [7:0]    write_cycle;
  logic [5:0]    write_address;
  logic          write_start;
  logic [3:0]    write_group;
  logic [15:0]   write_enable;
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
  assign write_address = write_cycle[7:2];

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
  // group s (SRAMs 4s to 4s+3) writes in the cycles with t mod 4 = s; the enables of a running counter come
  // straight from registers set one cycle ahead, so only the first write of group 0 depends on all_valid
  assign write_start = !running && all_valid;

  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      write_group <= 4'd0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        write_group[group] <= write_active && (write_cycle[1:0] + 2'd1 == 2'(group));
      end
    end
  end

  always_comb begin
    for (int sram = 0; sram < 16; sram++) begin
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
  svr_sram_64x64 u_sram0 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(input_data[63:0]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[63:0])
  );

  svr_sram_64x64 u_sram1 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(input_data[127:64]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[127:64])
  );

  svr_sram_64x64 u_sram2 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[2]),
    .write_address(write_address),
    .write_data(input_data[191:128]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[191:128])
  );

  svr_sram_64x64 u_sram3 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[3]),
    .write_address(write_address),
    .write_data(input_data[255:192]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[255:192])
  );

  svr_sram_64x64 u_sram4 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[4]),
    .write_address(write_address),
    .write_data(input_data[63:0]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[319:256])
  );

  svr_sram_64x64 u_sram5 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[5]),
    .write_address(write_address),
    .write_data(input_data[127:64]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[383:320])
  );

  svr_sram_64x64 u_sram6 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[6]),
    .write_address(write_address),
    .write_data(input_data[191:128]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[447:384])
  );

  svr_sram_64x64 u_sram7 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[7]),
    .write_address(write_address),
    .write_data(input_data[255:192]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[511:448])
  );

  svr_sram_64x64 u_sram8 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[8]),
    .write_address(write_address),
    .write_data(input_data[63:0]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[575:512])
  );

  svr_sram_64x64 u_sram9 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[9]),
    .write_address(write_address),
    .write_data(input_data[127:64]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[639:576])
  );

  svr_sram_64x64 u_sram10 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[10]),
    .write_address(write_address),
    .write_data(input_data[191:128]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[703:640])
  );

  svr_sram_64x64 u_sram11 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[11]),
    .write_address(write_address),
    .write_data(input_data[255:192]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[767:704])
  );

  svr_sram_64x64 u_sram12 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[12]),
    .write_address(write_address),
    .write_data(input_data[63:0]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[831:768])
  );

  svr_sram_64x64 u_sram13 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[13]),
    .write_address(write_address),
    .write_data(input_data[127:64]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[895:832])
  );

  svr_sram_64x64 u_sram14 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[14]),
    .write_address(write_address),
    .write_data(input_data[191:128]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[959:896])
  );

  svr_sram_64x64 u_sram15 (
    .write_clock(sample_clock),
    .read_clock(half_clock),
    .scan_en(scan_en),
    .write_enable(write_enable[15]),
    .write_address(write_address),
    .write_data(input_data[255:192]),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_data[1023:960])
  );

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
  // been seen. The flag only serves the assertions and synthesis drops it.
  logic checks_armed = 1'b0;

  always @(posedge half_clock) begin
    if (half_rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar sram = 0; sram < 16; sram++) begin : g_collision_check
    assert property (@(posedge sample_clock) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(write_enable[sram] && read_active && (write_address == read_address)))
      else $error("sram %0d read and written at address %0d", sram, write_address);
  end

  assert property (@(posedge half_clock) disable iff (half_rst_n !== 1'b1 || !checks_armed)
    (read_active && (read_beat == 2'd0)) |-> !$past(read_active))
    else $error("block started during another block");

  assert property (@(posedge half_clock) disable iff (half_rst_n !== 1'b1 || !checks_armed)
    (2'(blocks_published - blocks_started) <= 2'd1))
    else $error("reader more than one block behind the writer");

endmodule
