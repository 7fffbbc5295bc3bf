module sampler_unit_tb;

  localparam int Depth = 1 << 16;
  localparam int Patience = 4000;

  logic         clk;
  logic         rst;
  logic         init;
  logic         absorb_valid;
  logic         absorb_ready;
  logic [127:0] absorb_data;
  logic [4:0]   absorb_bytes;
  logic         absorb_last;
  logic         squeeze_valid;
  logic         squeeze_ready;
  logic [127:0] squeeze_data;
  logic         keccak_busy;
  logic         squeezing;
  logic         start;
  logic         q_sel;
  logic         sample_valid;
  logic         sample_ready;
  logic [127:0] sample_data;
  logic         wr_valid;
  logic [6:0]   wr_index;
  logic [45:0]  wr_data;
  logic         done;
  logic         busy;

  logic         use_keccak;
  logic         feed_valid;
  logic [127:0] feed_data;

  logic [127:0] ops [0:Depth-1];
  logic [127:0] head;
  logic [45:0]  got [0:127];
  string        path;
  int           index;
  int           beats;
  int           length;
  int           passed;
  int           failed;
  int           wait_cycles;
  int           writes;
  int           dones;
  int           taken;
  int           needed;
  int           write_errors;
  int           counted_errors;
  int           cycles;
  int           done_cycle;
  int           slowest [0:1];
  bit           gapless;
  bit           test_ok;

  keccak u_keccak (
    .clk           (clk),
    .rst           (rst),
    .init          (init),
    .init_shake256 (1'b0),
    .in_valid      (absorb_valid),
    .in_ready      (absorb_ready),
    .in_data       (absorb_data),
    .in_bytes      (absorb_bytes),
    .in_last       (absorb_last),
    .out_valid     (squeeze_valid),
    .out_ready     (squeeze_ready),
    .out_data      (squeeze_data),
    .busy          (keccak_busy),
    .squeezing     (squeezing)
  );

  sampler u_sampler (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .q_sel    (q_sel),
    .in_valid (sample_valid),
    .in_ready (sample_ready),
    .in_data  (sample_data),
    .wr_valid (wr_valid),
    .wr_index (wr_index),
    .wr_data  (wr_data),
    .done     (done),
    .busy     (busy)
  );

  assign sample_valid = use_keccak ? squeeze_valid : feed_valid;
  assign sample_data = use_keccak ? squeeze_data : feed_data;
  assign squeeze_ready = use_keccak && sample_ready;

  initial clk = 1'b0;
  always #5 clk = !clk;

  // bank writes
  initial writes = 0;
  initial dones = 0;
  initial taken = 0;
  initial write_errors = 0;
  initial cycles = 0;
  initial done_cycle = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (start) begin
      writes <= 0;
      dones <= 0;
      taken <= 0;
      cycles <= 0;
    end else begin
      if (sample_valid && sample_ready) begin
        taken <= taken + 1;
      end
      if (sample_ready && (!busy || writes == 128 || (wr_valid && wr_index == 7'd127))) begin
        write_errors <= write_errors + 1;
      end
      if (wr_valid) begin
        if (wr_index != writes[6:0] || writes >= 128) begin
          write_errors <= write_errors + 1;
        end
        got[wr_index] <= wr_data;
        writes <= writes + 1;
      end
      if (done) begin
        dones <= dones + 1;
        done_cycle <= cycles;
        if (writes != 128 || dones != 0) begin
          write_errors <= write_errors + 1;
        end
      end
    end
  end

  task automatic next_cycle();
    @(negedge clk);
    init = 1'b0;
    start = 1'b0;
    absorb_valid = 1'b0;
    feed_valid = 1'b0;
  endtask

  task automatic fail(input string message);
    if (test_ok) begin
      $display("op %0d: %s", index, message);
    end
    test_ok = 1'b0;
  endtask

  initial begin
    rst = 1'b1;
    init = 1'b0;
    start = 1'b0;
    q_sel = 1'b0;
    absorb_valid = 1'b0;
    absorb_data = '0;
    absorb_bytes = '0;
    absorb_last = 1'b0;
    feed_valid = 1'b0;
    feed_data = '0;
    use_keccak = 1'b0;
    passed = 0;
    failed = 0;
    slowest[0] = 0;
    slowest[1] = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "sampler_vectors.hex";
    end
    $readmemh(path, ops);
    repeat (3) @(negedge clk);
    rst = 1'b0;

    index = 0;
    while (ops[index][127:124] == 4'h1 || ops[index][127:124] == 4'h2 || ops[index][127:124] == 4'h3) begin
      head = ops[index];
      counted_errors = write_errors;
      beats = head[15:0];
      length = head[31:16];
      needed = head[63:48];
      test_ok = 1'b1;
      next_cycle();
      start = 1'b1;
      q_sel = head[120];
      gapless = head[121];
      use_keccak = head[127:124] == 4'h2;
      init = use_keccak;
      index++;

      // seed into the hash, or the stream straight in
      for (int beat = 0; beat < beats; beat++) begin
        wait_cycles = 0;
        do begin
          next_cycle();
          if (use_keccak) begin
            absorb_valid = gapless || $urandom_range(3) != 0;
            absorb_data = ops[index + beat];
            absorb_bytes = length - 16 * beat > 16 ? 5'd16 : 5'(length - 16 * beat);
            absorb_last = beat == beats - 1;
          end else begin
            feed_valid = gapless || $urandom_range(3) != 0;
            feed_data = ops[index + beat];
          end
          wait_cycles++;
          #4;
        end while (!(absorb_valid && absorb_ready) && !(feed_valid && sample_ready) && dones == 0 && wait_cycles < Patience);
        if (dones != 0 || wait_cycles >= Patience) begin
          break;
        end
      end
      index += beats;

      if (head[127:124] != 4'h3) begin
        wait_cycles = 0;
        while (dones == 0 && wait_cycles < Patience) begin
          next_cycle();
          wait_cycles++;
        end
        if (dones == 0) begin
          fail("no done");
        end

        // quiet after done
        repeat (4) begin
          next_cycle();
          feed_valid = !use_keccak;
          #4;
          if (sample_ready || wr_valid || busy) begin
            fail("activity after done");
          end
        end

        if (write_errors != counted_errors || dones != 1) begin
          fail("write order, done pulse or late input");
        end
        if (taken < needed || taken > needed + 1) begin
          fail($sformatf("took %0d beats for %0d beats of samples", taken, needed));
        end
        for (int k = 0; k < 128; k++) begin
          if (got[k] !== ops[index + k][45:0]) begin
            fail($sformatf("word %0d is %h, expected %h", k, got[k], ops[index + k][45:0]));
          end
        end
        index += 128;

        if (use_keccak && gapless && done_cycle > slowest[q_sel]) begin
          slowest[q_sel] = done_cycle;
        end
        if (test_ok) begin
          passed++;
        end else begin
          failed++;
        end
      end
    end

    if (ops[index][127:124] !== 4'hf) begin
      $display("op %0d: unknown operation", index);
      failed++;
    end
    $display("start to done through the hash without stalls, slowest: %0d cycles sampling q = 3329, %0d cycles q = 8380417", slowest[0], slowest[1]);
    $display("sampler_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "sampler_unit failed");
    end
    $finish;
  end

endmodule
