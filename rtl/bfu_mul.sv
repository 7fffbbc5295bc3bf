module bfu_mul (
  input  logic        clk,
  input  logic [22:0] z,
  input  logic [23:0] v,
  output logic [46:0] product
);

  // cycle 4, z times v[11:0] and z times v[23:12], each to two rows
  logic [12*35-1:0] low_rows;
  logic [12*35-1:0] high_rows;
  logic [34:0]      low_sum;
  logic [34:0]      low_carry;
  logic [34:0]      high_sum;
  logic [34:0]      high_carry;

  for (genvar i = 0; i < 12; i++) begin : g_low_row
    assign low_rows[35*i +: 35] = v[i] ? 35'(z) << i : 35'd0;
  end

  for (genvar i = 0; i < 12; i++) begin : g_high_row
    assign high_rows[35*i +: 35] = v[12+i] ? 35'(z) << i : 35'd0;
  end

  bfu_csa_tree #(.WIDTH(35), .ROWS(12)) low_tree (
    .rows  (low_rows),
    .sum   (low_sum),
    .carry (low_carry)
  );

  bfu_csa_tree #(.WIDTH(35), .ROWS(12)) high_tree (
    .rows  (high_rows),
    .sum   (high_sum),
    .carry (high_carry)
  );

  // rows of nonnegative terms never exceed their total, so no carry is lost
  logic [34:0] low_sum_q;
  logic [34:0] low_carry_q;
  logic [34:0] high_sum_q;
  logic [34:0] high_carry_q;

  always_ff @(posedge clk) begin
    low_sum_q <= low_sum;
    low_carry_q <= low_carry;
    high_sum_q <= high_sum;
    high_carry_q <= high_carry;
  end

  // cycle 5, four rows to two, then the carry-propagate add
  logic [46:0] sum;
  logic [46:0] carry;
  logic [46:0] product_early_q;

  bfu_csa_tree #(.WIDTH(47), .ROWS(4)) join_tree (
    .rows  ({47'(low_sum_q), 47'(low_carry_q), {high_sum_q, 12'b0}, {high_carry_q, 12'b0}}),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge clk) begin
    product_early_q <= sum + carry;
  end

  // cycle 6, the residue check and the reduction read the product here
  logic [46:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= product_early_q;
  end

  assign product = product_q;

endmodule
