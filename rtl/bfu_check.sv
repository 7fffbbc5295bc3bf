module bfu_check (
  input  logic        clk,

  // cycle 3
  input  logic [22:0] a,
  input  logic [22:0] b,
  input  logic [22:0] z,
  input  logic        inject,

  // cycle 4
  input  logic        preadd_inverse,
  input  logic        preadd_q_sel,
  input  logic [23:0] v,
  input  logic        u_carry,

  // cycle 5
  input  logic [22:0] u,

  // cycle 7
  input  logic [46:0] product,

  // cycle 8
  input  logic [23:0] quotient_estimate,

  // cycle 10
  input  logic [1:0]  quotient_correction,
  input  logic [22:0] remainder,
  input  logic [22:0] pair_product,
  input  logic        post_u_odd,
  input  logic        post_sum_carry,
  input  logic        post_difference_borrow,

  // cycle 11
  input  logic        output_inverse,
  input  logic        output_pair,
  input  logic        output_q_sel,
  input  logic [22:0] x,
  input  logic [22:0] y,
  output logic        error
);

  // residues are 4-bit ones' complement values mod 15, 15 and 0 both stand for 0
  localparam logic [3:0] ZERO = 4'd0;
  localparam logic [3:0] Q_KEM_RESIDUE = 4'd14;
  localparam logic [3:0] Q_DSA_RESIDUE = 4'd7;

  function automatic logic [3:0] add15(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = 5'(left) + 5'(right);
    return sum[3:0] + 4'(sum[4]);
  endfunction

  function automatic logic [3:0] mul15(input logic [3:0] left, input logic [3:0] right);
    logic [7:0] full;
    full = 8'(left) * 8'(right);
    return add15(full[7:4], full[3:0]);
  endfunction

  // times 8, which is 1/2 mod 15
  function automatic logic [3:0] half15(input logic [3:0] value);
    return {value[0], value[3:1]};
  endfunction

  function automatic logic same15(input logic [3:0] left, input logic [3:0] right);
    return (left == right) || ((left ^ right) == 4'hf && (left == 4'h0 || left == 4'hf));
  endfunction

  // cycle 3, operand residues
  logic [3:0] a_residue;
  logic [3:0] b_residue;
  logic [3:0] z_residue;
  logic [3:0] a_residue_q;
  logic [3:0] b_residue_q;
  logic [3:0] z_residue_q;
  logic [7:3] inject_q;

  bfu_residue #(.WIDTH(23)) a_fold (.value(a), .extra(ZERO), .residue(a_residue), .zero());
  bfu_residue #(.WIDTH(23)) b_fold (.value(b), .extra(ZERO), .residue(b_residue), .zero());
  bfu_residue #(.WIDTH(23)) z_fold (.value(z), .extra(ZERO), .residue(z_residue), .zero());

  always_ff @(posedge clk) begin
    a_residue_q <= a_residue;
    b_residue_q <= b_residue;
    z_residue_q <= z_residue;
    inject_q <= {inject_q[6:3], inject};
  end

  // cycle 4, v check, v = b - a + q for the inverse butterfly
  logic [3:0] v_residue;
  logic [3:0] preadd_q_residue;
  logic [3:0] v_expected;
  logic       v_error;

  bfu_residue #(.WIDTH(24)) v_fold (.value(v), .extra(ZERO), .residue(v_residue), .zero());

  assign preadd_q_residue = preadd_q_sel ? Q_DSA_RESIDUE : Q_KEM_RESIDUE;
  assign v_expected = preadd_inverse ? add15(add15(b_residue_q, ~a_residue_q), preadd_q_residue) : b_residue_q;
  assign v_error = !same15(v_residue, v_expected);

  // the expected u residue of cycle 5, a + b less q if u_carry
  logic [3:0] u_expected_q;
  logic [3:0] v_residue_q;
  logic [3:0] z_residue_late_q;

  always_ff @(posedge clk) begin
    u_expected_q <= add15(add15(a_residue_q, preadd_inverse ? b_residue_q : ZERO), u_carry ? ~preadd_q_residue : ZERO);
    v_residue_q <= v_residue;
    z_residue_late_q <= z_residue_q;
  end

  // cycle 5, u check
  logic [3:0] u_residue;
  logic       u_error;

  bfu_residue #(.WIDTH(23)) u_fold (.value(u), .extra(ZERO), .residue(u_residue), .zero());

  assign u_error = !same15(u_residue, u_expected_q);

  // cycles 5 to 7, expected product residue
  logic [3:0] zv_residue_q [5:7];

  always_ff @(posedge clk) begin
    zv_residue_q[5] <= mul15(z_residue_late_q, v_residue_q);
    zv_residue_q[6] <= zv_residue_q[5];
    zv_residue_q[7] <= zv_residue_q[6];
  end

  // cycle 7, product residue
  logic [3:0] product_residue;
  logic [3:0] product_residue_q [7:10];

  bfu_residue #(.WIDTH(47)) product_fold (.value(product), .extra(ZERO), .residue(product_residue), .zero());

  always_ff @(posedge clk) begin
    product_residue_q[7] <= product_residue;
    for (int c = 8; c <= 10; c++) begin
      product_residue_q[c] <= product_residue_q[c-1];
    end
  end

  // cycle 8, multiply check
  // an injected item flips the low bit of the product residue, which always
  // breaks the congruence because the two values then differ by one.
  logic product_error;

  assign product_error = !same15(product_residue_q[7] ^ {3'b0, inject_q[7]}, zv_residue_q[7]);

  // cycle 8, quotient estimate residue
  logic [3:0] estimate_residue;
  logic [3:0] estimate_residue_q [8:9];

  bfu_residue #(.WIDTH(24)) estimate_fold (.value(quotient_estimate), .extra(ZERO), .residue(estimate_residue), .zero());

  always_ff @(posedge clk) begin
    estimate_residue_q[8] <= estimate_residue;
    estimate_residue_q[9] <= estimate_residue_q[8];
  end

  // u residue for the post-stage check
  logic [3:0] u_residue_q [5:10];

  always_ff @(posedge clk) begin
    u_residue_q[5] <= u_residue;
    for (int c = 6; c <= 10; c++) begin
      u_residue_q[c] <= u_residue_q[c-1];
    end
  end

  // cycle 10, residues of the reduction and of the neighbour's product
  logic [3:0] remainder_residue;
  logic [3:0] pair_residue;
  logic [3:0] quotient_residue_q;
  logic [3:0] remainder_residue_q;
  logic [3:0] pair_residue_q;
  logic       remainder_odd_q;
  logic       u_odd_q;
  logic       post_sum_carry_q;
  logic       post_difference_borrow_q;

  bfu_residue #(.WIDTH(23)) remainder_fold (.value(remainder), .extra(ZERO), .residue(remainder_residue), .zero());
  bfu_residue #(.WIDTH(23)) pair_fold (.value(pair_product), .extra(ZERO), .residue(pair_residue), .zero());

  always_ff @(posedge clk) begin
    quotient_residue_q <= add15(estimate_residue_q[9], {2'b0, quotient_correction});
    remainder_residue_q <= remainder_residue;
    pair_residue_q <= pair_residue;
    remainder_odd_q <= remainder[0];
    u_odd_q <= post_u_odd;
    post_sum_carry_q <= post_sum_carry;
    post_difference_borrow_q <= post_difference_borrow;
  end

  // error flag of the item
  logic [10:4] error_q;

  always_ff @(posedge clk) begin
    error_q[4] <= v_error;
    error_q[5] <= error_q[4] || u_error;
    error_q[6] <= error_q[5];
    error_q[7] <= error_q[6];
    error_q[8] <= error_q[7] || product_error;
    error_q[9] <= error_q[8];
    error_q[10] <= error_q[9];
  end

  // cycle 11, reduction check, 7 r = 8 r - r and 14 r = -r
  logic [3:0] q_residue;
  logic [3:0] quotient_times_q;
  logic       reduce_error;

  assign q_residue = output_q_sel ? Q_DSA_RESIDUE : Q_KEM_RESIDUE;
  assign quotient_times_q = output_q_sel ? add15(half15(quotient_residue_q), ~quotient_residue_q) : ~quotient_residue_q;
  assign reduce_error = !same15(add15(quotient_times_q, remainder_residue_q), product_residue_q[10]);

  // cycle 11, post-stage check
  // x and y must cancel three extra terms each. for the halving the terms are
  // scaled by 1/2 instead of doubling x and y.
  logic [3:0]  addend_residue;
  logic [11:0] x_terms;
  logic [11:0] y_terms;
  logic        x_zero;
  logic        y_zero;

  assign addend_residue = output_pair ? pair_residue_q : u_residue_q[10];

  always_comb begin
    if (output_inverse) begin
      x_terms = {~half15(u_residue_q[10]), u_odd_q ? ~half15(q_residue) : ZERO, ZERO};
      y_terms = {~half15(remainder_residue_q), remainder_odd_q ? ~half15(q_residue) : ZERO, ZERO};
    end
    else begin
      x_terms = {~addend_residue, ~remainder_residue_q, post_sum_carry_q ? q_residue : ZERO};
      if (output_pair)
        y_terms = '0;
      else
        y_terms = {~u_residue_q[10], remainder_residue_q, post_difference_borrow_q ? ~q_residue : ZERO};
    end
  end

  bfu_residue #(.WIDTH(23), .EXTRA(3)) x_fold (.value(x), .extra(x_terms), .residue(), .zero(x_zero));
  bfu_residue #(.WIDTH(23), .EXTRA(3)) y_fold (.value(y), .extra(y_terms), .residue(), .zero(y_zero));

  assign error = error_q[10] || reduce_error || !x_zero || !y_zero;

endmodule
