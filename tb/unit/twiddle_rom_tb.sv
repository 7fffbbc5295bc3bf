`timescale 1ns / 1ps

module twiddle_rom_tb;

  logic        clk = 1'b0;
  logic        q_sel;
  logic [31:0] rd_index;
  logic [3:0]  rd_negate;
  logic [91:0] zeta;

  always #0.5 clk = ~clk;

  twiddle_rom dut (
    .clk       (clk),
    .q_sel     (q_sel),
    .rd_index  (rd_index),
    .rd_negate (rd_negate),
    .zeta      (zeta)
  );

  function automatic int unsigned bit_reverse(input int unsigned value, input int bits);
    int unsigned result = 0;
    for (int i = 0; i < bits; i++)
      result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  function automatic longint unsigned power(input longint unsigned root, input int unsigned exponent, input longint unsigned q);
    longint unsigned result = 1;
    for (int i = 0; i < exponent; i++)
      result = result * root % q;
    return result;
  endfunction

  function automatic logic [22:0] expected(input logic dsa, input int unsigned index, input logic negate);
    longint unsigned q = dsa ? 8380417 : 3329;
    longint unsigned value;
    if (!dsa && index >= 128)
      value = 0;
    else if (dsa)
      value = power(1753, bit_reverse(index, 8), q);
    else
      value = power(17, bit_reverse(index, 7), q);
    if (negate && value != 0)
      value = q - value;
    return 23'(value);
  endfunction

  int passed = 0;
  int failed = 0;

  // every entry on every port, plain and negated, the four ports on different entries of one row
  initial begin
    for (int dsa = 0; dsa < 2; dsa++) begin
      for (int index = 0; index < 256; index++) begin
        for (int negate = 0; negate < 2; negate++) begin
          logic [7:0] port_index [4];
          logic [3:0] port_negate;

          for (int port = 0; port < 4; port++) begin
            port_index[port] = {8'(index) & 8'hfc} | 8'((index + 3 * port) & 3);
            port_negate[port] = 1'(negate ^ (port & 1));
          end

          @(negedge clk);
          q_sel = 1'(dsa);
          rd_index = {port_index[3], port_index[2], port_index[1], port_index[0]};
          rd_negate = port_negate;
          @(negedge clk);

          for (int port = 0; port < 4; port++) begin
            logic [22:0] want;
            want = expected(1'(dsa), 32'(port_index[port]), port_negate[port]);
            if (zeta[23*port +: 23] === want) begin
              passed++;
            end
            else begin
              failed++;
              if (failed <= 10)
                $display("q_sel %0d port %0d index %0d negate %0d: zeta %0d, expected %0d",
                         dsa, port, port_index[port], port_negate[port], zeta[23*port +: 23], want);
            end
          end
        end
      end
    end

    $display("twiddle rom: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "twiddle rom bench failed");
    $finish;
  end

endmodule
