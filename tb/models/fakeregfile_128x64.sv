// Model of the 128x64 register file, with its Liberty's clock-to-output delay of 218 ps on rdata_out. The
// derivative RF128 reads its SRAMs on clk_sample, so one read falls on every half-rate edge of a block, and the
// half-rate output register takes the previous read's data at that edge; the delay lets the simulated RTL, in
// which the divided clock rises after the sample-domain updates, take the old data as the layout does.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  timeunit 1ns;
  timeprecision 1ps;

  // clock to rdata_out in ns, from the macro's Liberty view
  localparam realtime READ_DELAY = 0.218;

  logic [63:0] memory [128];

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      // an unknown enable or address may have written any word
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // read port, registered in the macro
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= #READ_DELAY memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= #READ_DELAY 'x;
    end
  end

endmodule
