module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // an unknown enable makes the read data unknown
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

  // an unknown enable makes the masked bits unknown
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      mem[waddr_in] <= mem[waddr_in] ^ (wmask_in & 'x);
  end

endmodule
