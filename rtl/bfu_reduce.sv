module bfu_reduce (
  input  logic        clk,
  input  logic [9:7]  q_sel,  // indexed by the cycle of the item
  input  logic [46:0] product,
  output logic [23:0] quotient_estimate,    // cycle 8
  output logic [1:0]  quotient_correction,  // cycle 10
  output logic [22:0] remainder,
  output logic [23:0] remainder_less_q
);

  localparam logic [25:0] Q_KEM = 26'd3329;
  localparam logic [25:0] Q_DSA = 26'd8380417;

  // cycle 7, barrett quotient estimate, low by at most two for P < 2q^2
  // ml-dsa: floor(floor(P / 2^22) mu / 2^24), mu = floor(2^46 / q) = 2^23 + 2^13 + 2^3 - 1
  // ml-kem: floor(floor(P / 2^11) mu / 2^13), mu = floor(2^24 / q) = 2^12 + 2^10 - 2^6 - 2^4 - 1
  logic [24:0] top_dsa;
  logic [13:0] top_kem;
  logic [48:0] estimate_dsa_sum;
  logic [48:0] estimate_dsa_carry;
  logic [48:0] estimate_dsa;
  logic [26:0] estimate_kem_sum;
  logic [26:0] estimate_kem_carry;
  logic [26:0] estimate_kem;

  assign top_dsa = product[46:22];
  assign top_kem = product[24:11];

  bfu_csa_tree #(.WIDTH(49), .ROWS(4)) estimate_dsa_tree (
    .rows  ({49'(top_dsa) << 23, 49'(top_dsa) << 13, 49'(top_dsa) << 3, ~49'(top_dsa)}),
    .sum   (estimate_dsa_sum),
    .carry (estimate_dsa_carry)
  );

  // the +1 of the negated row goes into the free low bit of the carry row
  assign estimate_dsa = estimate_dsa_sum + {estimate_dsa_carry[48:1], 1'b1};

  // the three negated rows need +3
  bfu_csa_tree #(.WIDTH(27), .ROWS(6)) estimate_kem_tree (
    .rows  ({27'(top_kem) << 12, 27'(top_kem) << 10, ~(27'(top_kem) << 6), ~(27'(top_kem) << 4), ~27'(top_kem), 27'd3}),
    .sum   (estimate_kem_sum),
    .carry (estimate_kem_carry)
  );

  assign estimate_kem = estimate_kem_sum + estimate_kem_carry;

  logic [23:0] estimate_q;
  logic [24:0] low_product_q;

  always_ff @(posedge clk) begin
    if (q_sel[7])
      estimate_q <= estimate_dsa[47:24];
    else
      estimate_q <= 24'(estimate_kem[26:13]);
    low_product_q <= product[24:0];
  end

  // cycle 8, remainder estimate in [0, 3q), so the low bits are enough
  // ml-dsa q = 2^23 - 2^13 + 1, ml-kem q = 2^11 + 2^10 + 2^8 + 1
  logic [24:0] remainder_dsa_sum;
  logic [24:0] remainder_dsa_carry;
  logic [24:0] remainder_dsa;
  logic [13:0] remainder_kem_sum;
  logic [13:0] remainder_kem_carry;
  logic [13:0] remainder_kem;

  bfu_csa_tree #(.WIDTH(25), .ROWS(5)) remainder_dsa_tree (
    .rows  ({low_product_q, ~(25'(estimate_q) << 23), 25'(estimate_q) << 13, ~25'(estimate_q), 25'd2}),
    .sum   (remainder_dsa_sum),
    .carry (remainder_dsa_carry)
  );

  assign remainder_dsa = remainder_dsa_sum + remainder_dsa_carry;

  bfu_csa_tree #(.WIDTH(14), .ROWS(6)) remainder_kem_tree (
    .rows  ({low_product_q[13:0], ~(14'(estimate_q) << 11), ~(14'(estimate_q) << 10), ~(14'(estimate_q) << 8), ~14'(estimate_q), 14'd4}),
    .sum   (remainder_kem_sum),
    .carry (remainder_kem_carry)
  );

  assign remainder_kem = remainder_kem_sum + remainder_kem_carry;

  logic [24:0] remainder_estimate_q;

  always_ff @(posedge clk) begin
    if (q_sel[8])
      remainder_estimate_q <= remainder_dsa;
    else
      remainder_estimate_q <= 25'(remainder_kem);
  end

  // cycle 9, subtract q twice, once or not at all
  // the quotient stays as estimate and correction, which only the residue
  // check reads. R - q comes from one more subtraction, so that the post
  // stage adds two operands and takes its corrections from carry outs.
  logic [25:0] modulus;
  logic [25:0] less_one;
  logic [25:0] less_two;
  logic [25:0] less_three;
  logic [1:0]  correction_q;
  logic [22:0] remainder_q;
  logic [23:0] remainder_less_q_q;

  assign modulus = q_sel[9] ? Q_DSA : Q_KEM;
  assign less_one = 26'(remainder_estimate_q) - modulus;
  assign less_two = 26'(remainder_estimate_q) - {modulus[24:0], 1'b0};
  assign less_three = 26'(remainder_estimate_q) - (q_sel[9] ? 3 * Q_DSA : 3 * Q_KEM);

  always_ff @(posedge clk) begin
    if (!less_two[25]) begin
      correction_q <= 2'd2;
      remainder_q <= less_two[22:0];
      remainder_less_q_q <= less_three[23:0];
    end
    else if (!less_one[25]) begin
      correction_q <= 2'd1;
      remainder_q <= less_one[22:0];
      remainder_less_q_q <= less_two[23:0];
    end
    else begin
      correction_q <= 2'd0;
      remainder_q <= remainder_estimate_q[22:0];
      remainder_less_q_q <= less_one[23:0];
    end
  end

  assign quotient_estimate = estimate_q;
  assign quotient_correction = correction_q;
  assign remainder = remainder_q;
  assign remainder_less_q = remainder_less_q_q;

endmodule
