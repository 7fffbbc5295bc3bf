module bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_enable,
  input  logic [6:0]  rd_row,
  output logic [45:0] rd_word,
  output logic        rd_checking,
  input  logic        rd_inject,
  output logic        rd_error,
  input  logic        wr_enable,
  input  logic [6:0]  wr_row,
  input  logic [45:0] wr_word
);

  logic [6:0]  raddr_q;
  logic        ren_q;
  logic [63:0] rdata;
  logic [47:0] rdata_q;
  logic        read_q;
  logic        check_q;
  logic        error_q;
  logic        parity_fail;
  logic [47:0] wdata_q;
  logic [6:0]  waddr_q;
  logic        wen_q;

  // macro pins
  always_ff @(posedge clk) begin
    raddr_q <= rd_row;
    waddr_q <= wr_row;
    wdata_q <= {^wr_word[45:23], wr_word[45:23], ^wr_word[22:0], wr_word[22:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      ren_q <= rd_enable;
      wen_q <= wr_enable;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_q),
    .wen_in    (wen_q),
    .raddr_in  (raddr_q),
    .waddr_in  (waddr_q),
    .wdata_in  ({16'b0, wdata_q}),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

  // operand register and parity check
  always_ff @(posedge clk) begin
    rdata_q <= rdata[47:0];
  end

  assign parity_fail = (^rdata_q[23:0]) | (^rdata_q[47:24]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      check_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      read_q <= ren_q;
      check_q <= read_q;
      error_q <= check_q & (parity_fail | rd_inject);
    end
  end

  assign rd_word = {rdata_q[46:24], rdata_q[22:0]};
  assign rd_checking = check_q;
  assign rd_error = error_q;

endmodule
