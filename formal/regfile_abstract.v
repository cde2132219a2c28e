// ============================================================================
// regfile_abstract.v : register file model with a free read value
// ============================================================================
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  wire [63:0] read_value = $anyseq;

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= read_value;

endmodule
