module l2_thru_unit_tb;

  logic         clk;
  logic [295:0] l2_in;
  logic [295:0] l2_out;
  logic [295:0] sent [0:63];
  int           passed;
  int           failed;

  l2_thru u_l2_thru (
    .clk    (clk),
    .l2_in  (l2_in),
    .l2_out (l2_out)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  initial begin
    passed = 0;
    failed = 0;
    l2_in = '0;
    repeat (3) @(posedge clk);

    // two clk cycles, every bit
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      for (int word = 0; word < 10; word++)
        sent[cycle][32 * word +: 32] = $urandom;
      if (cycle == 5)
        sent[cycle] = '1;
      if (cycle == 6)
        sent[cycle] = '0;
      l2_in = sent[cycle];
      if (cycle >= 2) begin
        if (l2_out === sent[cycle - 2]) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL: cycle %0d out %h, expected %h", cycle, l2_out, sent[cycle - 2]);
        end
      end
    end

    $display("l2_thru unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "l2_thru unit bench failed");
    $finish;
  end

endmodule
