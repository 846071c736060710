`timescale 1ns/1ps

module svr_scan_tb;

  localparam int CHAINS = 40;
  localparam int MAX_LENGTH = 400;
  localparam int COMPARED = 64;
  localparam realtime SCAN_PERIOD = 10.0;

  logic clk_sample = 1'b0;
  logic clk_scan = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_sample_n = 1'b0;
  logic [511:0] stokes_data = '0;
  logic [3:0] stokes_valid = '0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready = 1'b1;
  logic ahb_hresetn = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [1023:0] blk_data;
  wire blk_valid;
  wire blk_start;
  wire blk_clk;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  svr_top dut (
    .clk_sample(clk_sample),
    .clk_scan(clk_scan),
    .clk_fabric(clk_fabric),
    .rst_sample_n(rst_sample_n),
    .stokes_data(stokes_data),
    .stokes_valid(stokes_valid),
    .blk_data(blk_data),
    .blk_valid(blk_valid),
    .blk_start(blk_start),
    .blk_clk(blk_clk),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_hresetn(ahb_hresetn),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each line is {polarity, length[15:0]} of one chain, from scan_shift.py
  logic [19:0] chain_table [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + COMPARED];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // xorshift, seeded per chain, so that a chain one flop short or long cannot match
  function automatic bit pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (cycle * 32'hc2b2ae35);
    for (int round = 0; round < 3; round++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[16];
  endfunction

  initial begin
    string path;
    int longest;
    bit failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan no +chains= file given");
      $display("scan FAIL");
      $finish;
    end
    $readmemh(path, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $display("scan chain table line %0d is missing", chain);
        $display("scan FAIL");
        $finish;
      end
      length[chain] = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      if (length[chain] > longest) longest = length[chain];
      for (int cycle = 0; cycle < MAX_LENGTH + COMPARED; cycle++) begin
        pattern[chain][cycle] = pattern_bit(chain, cycle);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (longest > MAX_LENGTH) begin
      $display("scan a chain of %0d flops is longer than the bench allows", longest);
      $display("scan FAIL");
      $finish;
    end

    // shift: after n edges of clk_scan, scan_out shows the bit that entered at edge n - length
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("scan chain %0d: after %0d shifts scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - length[chain]] ^ inverted[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d length %0d polarity %0d compared %0d mismatches %0d", chain, length[chain],
               inverted[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != COMPARED) failed = 1;
    end
    $display("scan %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
