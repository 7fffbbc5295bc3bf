module fakeregfile_unit_tb;

  logic        clk;
  logic        clk_copy;
  logic        ren_in;
  logic        wen_in;
  logic [6:0]  raddr_in;
  logic [6:0]  waddr_in;
  logic [63:0] wdata_in;
  logic [63:0] wmask_in;
  logic [63:0] rdata_out;
  logic [63:0] rdata_other;
  logic [63:0] expected [0:127];
  logic [63:0] held;
  int          passed;
  int          failed;

  // two copies with the clocks a delta apart either way, so no event order hides a race
  fakeregfile_128x64 u_macro (
    .rclk      (clk_copy),
    .wclk      (clk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

  fakeregfile_128x64 u_macro_other (
    .rclk      (clk),
    .wclk      (clk_copy),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_other)
  );

  task automatic check(input bit condition, input string message);
    if (condition && rdata_other === rdata_out) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  task automatic write_row(input logic [6:0] row, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    wen_in = 1'b1;
    waddr_in = row;
    wdata_in = data;
    wmask_in = mask;
    @(negedge clk);
    wen_in = 1'b0;
    expected[row] = (expected[row] & ~mask) | (data & mask);
  endtask

  task automatic read_row(input logic [6:0] row);
    @(negedge clk);
    ren_in = 1'b1;
    raddr_in = row;
    @(negedge clk);
    ren_in = 1'b0;
    check(rdata_out === expected[row], $sformatf("row %0d read %h, expected %h", row, rdata_out, expected[row]));
  endtask

  initial clk = 1'b0;
  always #5 clk = !clk;

  assign clk_copy = clk;

  initial begin
    passed = 0;
    failed = 0;
    ren_in = 1'b0;
    wen_in = 1'b0;
    raddr_in = '0;
    waddr_in = '0;
    wdata_in = '0;
    wmask_in = '0;
    repeat (2) @(posedge clk);

    // full writes and reads of every row
    for (int row = 0; row < 128; row++)
      write_row(row, {$urandom, $urandom}, '1);
    for (int row = 0; row < 128; row++)
      read_row(row);

    // bit mask
    for (int i = 0; i < 64; i++)
      write_row($urandom % 128, {$urandom, $urandom}, {$urandom, $urandom});
    for (int row = 0; row < 128; row++)
      read_row(row);

    // output holds without a read
    read_row(7'd9);
    held = rdata_out;
    write_row(7'd9, ~expected[9], '1);
    repeat (3) @(negedge clk);
    check(rdata_out === held, "read data changed without a read");

    // read of the row written at the same edge returns the old word
    @(negedge clk);
    held = expected[17];
    ren_in = 1'b1;
    raddr_in = 7'd17;
    wen_in = 1'b1;
    waddr_in = 7'd17;
    wdata_in = ~held;
    wmask_in = '1;
    @(negedge clk);
    ren_in = 1'b0;
    wen_in = 1'b0;
    expected[17] = ~held;
    check(rdata_out === held, "read beside a write of the same row did not return the old word");
    read_row(7'd17);

    // unknown enables
    @(negedge clk);
    ren_in = 1'bx;
    @(negedge clk);
    ren_in = 1'b0;
    check(rdata_out === {64{1'bx}}, "unknown read enable left known data");
    @(negedge clk);
    wen_in = 1'bx;
    waddr_in = 7'd40;
    wmask_in = 64'h0000_0000_FFFF_0000;
    @(negedge clk);
    wen_in = 1'b0;
    ren_in = 1'b1;
    raddr_in = 7'd40;
    @(negedge clk);
    ren_in = 1'b0;
    check(rdata_out[31:16] === 16'hxxxx && rdata_out[63:32] === expected[40][63:32] && rdata_out[15:0] === expected[40][15:0], "unknown write enable");

    $display("fakeregfile unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "fakeregfile unit bench failed");
    $finish;
  end

endmodule
