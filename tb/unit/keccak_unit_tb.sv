module keccak_unit_tb;

  localparam int Depth = 1 << 18;
  localparam int Patience = 2000;
  localparam int PermutationCycles = 24;

  logic         clk;
  logic         rst;
  logic         init;
  logic         init_shake256;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [4:0]   in_bytes;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         busy;
  logic         squeezing;

  logic [143:0] ops [0:Depth-1];
  logic [143:0] op;
  string        path;
  int           index;
  int           passed;
  int           failed;
  int           wait_cycles;
  int           protocol_errors;
  int           counted_errors;
  int           stalls;
  int           first_beat;
  int           last_beat;
  int           cycle;
  bit           gapless;
  bit           test_ok;
  logic         held_valid;
  logic [127:0] held_data;
  int           rounds;
  int           permutations;
  int           permutation_errors;
  int           rounds_min;
  int           rounds_max;

  keccak u_keccak (
    .clk           (clk),
    .rst           (rst),
    .init          (init),
    .init_shake256 (init_shake256),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_bytes      (in_bytes),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .busy          (busy),
    .squeezing     (squeezing)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  initial held_valid = 1'b0;
  initial protocol_errors = 0;

  // a squeeze beat stays put until it is taken, and only in squeeze phase
  always @(posedge clk) begin
    if (held_valid && !(out_valid && out_data == held_data)) begin
      protocol_errors <= protocol_errors + 1;
    end
    if ((out_valid && !squeezing) || (squeezing && in_ready)) begin
      protocol_errors <= protocol_errors + 1;
    end
    held_valid <= out_valid && !out_ready && !init && !rst;
    held_data <= out_data;
  end

  // permutation length, one round at each edge while busy
  initial rounds = 0;
  initial permutations = 0;
  initial permutation_errors = 0;

  always @(posedge clk) begin
    if (rst || init) begin
      rounds = 0;
    end else if (busy) begin
      rounds++;
    end else if (rounds != 0) begin
      if (rounds != PermutationCycles && permutation_errors == 0) begin
        $display("cycle %0d: permutation of %0d cycles, expected %0d", cycle, rounds, PermutationCycles);
      end
      permutation_errors += int'(rounds != PermutationCycles);
      rounds_min = (permutations == 0 || rounds < rounds_min) ? rounds : rounds_min;
      rounds_max = (permutations == 0 || rounds > rounds_max) ? rounds : rounds_max;
      permutations++;
      rounds = 0;
    end
  end

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    init = 1'b0;
    in_valid = 1'b0;
    out_ready = gapless || $urandom_range(3) != 0;
  endtask

  task automatic finish_test();
    if (gapless && (stalls != int'(op[31:16]) || last_beat - first_beat != int'(op[15:0]))) begin
      $display("op %0d: %0d absorb stalls and %0d squeeze cycles, expected %0d and %0d", index, stalls, last_beat - first_beat, op[31:16], op[15:0]);
      test_ok = 1'b0;
    end
    if (test_ok && protocol_errors == counted_errors) begin
      passed++;
    end else begin
      failed++;
    end
    counted_errors = protocol_errors;
    test_ok = 1'b1;
  endtask

  initial begin
    rst = 1'b1;
    init = 1'b0;
    init_shake256 = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_bytes = '0;
    in_last = 1'b0;
    out_ready = 1'b0;
    counted_errors = 0;
    passed = 0;
    failed = 0;
    gapless = 1'b0;
    test_ok = 1'b1;
    stalls = 0;
    first_beat = -1;
    last_beat = -1;
    cycle = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "keccak_vectors.hex";
    end
    $readmemh(path, ops);
    repeat (3) @(negedge clk);
    rst = 1'b0;

    index = 0;
    while (ops[index][143:140] != 4'hf) begin
      op = ops[index];
      case (op[143:140])
        4'h1: begin
          next_cycle();
          gapless = op[137];
          stalls = 0;
          first_beat = -1;
          last_beat = -1;
          init = 1'b1;
          init_shake256 = op[136];
        end
        4'h2: begin
          wait_cycles = 0;
          do begin
            next_cycle();
            in_valid = gapless || $urandom_range(3) != 0;
            in_data = op[127:0];
            in_bytes = op[132:128];
            in_last = op[133];
            wait_cycles++;
            #4;
            if (in_valid && !in_ready && !busy) begin
              stalls++;
            end
          end while (!(in_valid && in_ready) && wait_cycles < Patience);
        end
        4'h3, 4'h4: begin
          wait_cycles = 0;
          do begin
            next_cycle();
            wait_cycles++;
            #4;
          end while (!(out_valid && out_ready) && wait_cycles < Patience);
          if (first_beat < 0) begin
            first_beat = cycle;
          end
          last_beat = cycle;
          if (op[143:140] == 4'h3 && out_data !== op[127:0]) begin
            if (test_ok) begin
              $display("op %0d: squeeze beat %h, expected %h", index, out_data, op[127:0]);
            end
            test_ok = 1'b0;
          end
        end
        4'h5: begin
          finish_test();
        end
        default: begin
          $display("op %0d: unknown operation %h", index, op[143:140]);
          failed++;
          wait_cycles = Patience;
        end
      endcase
      if (wait_cycles >= Patience) begin
        $display("op %0d: no handshake after %0d cycles", index, Patience);
        failed++;
        break;
      end
      index++;
    end

    next_cycle();
    $display("keccak_unit: permutation of %0d to %0d cycles over %0d permutations, %0d required", rounds_min,
             rounds_max, permutations, PermutationCycles);
    if (permutations == 0 || permutation_errors != 0) begin
      failed++;
    end
    $display("keccak_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "keccak_unit failed");
    end
    $finish;
  end

endmodule
