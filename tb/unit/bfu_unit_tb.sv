`timescale 1ns / 1ps

module bfu_unit_tb;

  localparam int DEPTH = 1 << 16;
  localparam logic [123:0] TERMINATOR = '1;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [123:0] vectors [0:DEPTH-1];

  logic         in_valid [2];
  logic [1:0]   in_mode [2];
  logic         in_q_sel [2];
  logic         in_inject [2];
  logic [22:0]  in_a [2];
  logic [22:0]  in_b [2];
  logic [22:0]  in_z [2];
  logic [22:0]  pair_product [2];
  logic         out_valid [2];
  logic [22:0]  out_x [2];
  logic [22:0]  out_y [2];
  logic         out_error [2];

  always #0.5 clk = ~clk;

  // lanes are each other's neighbour for pair mode
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    bfu dut (
      .clk              (clk),
      .rst              (rst),
      .in_valid         (in_valid[lane]),
      .in_mode          (in_mode[lane]),
      .in_q_sel         (in_q_sel[lane]),
      .in_a             (in_a[lane]),
      .in_b             (in_b[lane]),
      .in_z             (in_z[lane]),
      .in_inject        (in_inject[lane]),
      .pair_product_in  (pair_product[1 - lane]),
      .pair_product_out (pair_product[lane]),
      .out_valid        (out_valid[lane]),
      .out_x            (out_x[lane]),
      .out_y            (out_y[lane]),
      .out_error        (out_error[lane])
    );
  end

  int cycles;
  int passed;
  int failed;
  int injected_flagged;
  int injected_missed;
  int clean_flagged;
  int silent_errors;
  int valid_mismatches;

  task automatic check(input int lane, input logic [123:0] word);
    logic        expect_valid;
    logic [22:0] expect_x;
    logic [22:0] expect_y;
    logic        expect_error;

    expect_valid = word[48];
    expect_x = word[47:25];
    expect_y = word[24:2];
    expect_error = word[1];

    if (out_valid[lane] !== expect_valid) begin
      valid_mismatches++;
      failed++;
      if (failed <= 10)
        $display("cycle %0d lane %0d: out_valid %b, expected %b", cycles, lane, out_valid[lane], expect_valid);
      return;
    end
    if (!expect_valid)
      return;

    if (out_x[lane] !== expect_x || out_y[lane] !== expect_y || out_error[lane] !== expect_error) begin
      failed++;
      if ((out_x[lane] !== expect_x || out_y[lane] !== expect_y) && out_error[lane] !== 1'b1)
        silent_errors++;
      if (failed <= 10)
        $display("cycle %0d lane %0d: x %0d y %0d error %b, expected x %0d y %0d error %b", cycles, lane,
                 out_x[lane], out_y[lane], out_error[lane], expect_x, expect_y, expect_error);
    end
    else begin
      passed++;
    end

    if (expect_error && out_error[lane] === 1'b1)
      injected_flagged++;
    if (expect_error && out_error[lane] !== 1'b1)
      injected_missed++;
    if (!expect_error && out_error[lane] !== 1'b0)
      clean_flagged++;
  endtask

  task automatic drive(input int lane, input logic [123:0] word);
    in_valid[lane] = word[122];
    in_mode[lane] = word[121:120];
    in_q_sel[lane] = word[119];
    in_inject[lane] = word[118];
    in_a[lane] = word[117:95];
    in_b[lane] = word[94:72];
    in_z[lane] = word[71:49];
  endtask

  initial begin
    string path;
    int    records;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=FILE given");
    $readmemh(path, vectors);

    records = 0;
    while (vectors[2 * records] !== TERMINATOR) begin
      if (^vectors[2 * records] === 1'bx || ^vectors[2 * records + 1] === 1'bx || 2 * records + 2 >= DEPTH)
        $fatal(1, "vector file %0s is missing, short or too long", path);
      records++;
    end
    if (records == 0)
      $fatal(1, "vector file %0s holds no cycle", path);

    for (int lane = 0; lane < 2; lane++) begin
      in_valid[lane] = 1'b0;
      drive(lane, '0);
    end
    repeat (3) @(posedge clk);

    for (cycles = 0; cycles < records; cycles++) begin
      @(negedge clk);
      for (int lane = 0; lane < 2; lane++) begin
        check(lane, vectors[2 * cycles + lane]);
        drive(lane, vectors[2 * cycles + lane]);
      end
      rst = vectors[2 * cycles][123];
    end

    $display("bfu unit: %0d cycles, %0d injected items flagged, %0d missed, %0d clean items flagged, %0d wrong results not flagged, %0d valid mismatches",
             records, injected_flagged, injected_missed, clean_flagged, silent_errors, valid_mismatches);
    $display("bfu unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "bfu unit bench failed");
    $finish;
  end

endmodule
