module bfu (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_mode,
  input  logic        in_q_sel,
  input  logic [22:0] in_a,
  input  logic [22:0] in_b,
  input  logic [22:0] in_z,
  input  logic        in_inject,
  input  logic [22:0] pair_product_in,
  output logic [22:0] pair_product_out,
  output logic        out_valid,
  output logic [22:0] out_x,
  output logic [22:0] out_y,
  output logic        out_error
);

  localparam logic [1:0]  MODE_INV = 2'd1;
  localparam logic [1:0]  MODE_PAIR = 2'd2;
  localparam logic [22:0] Q_KEM = 23'd3329;
  localparam logic [22:0] Q_DSA = 23'd8380417;
  localparam logic [22:0] HALF_Q_KEM = 23'd1665;
  localparam logic [22:0] HALF_Q_DSA = 23'd4190209;

  // control pipeline, indexed by the cycle that writes the register
  logic [11:3] valid_q;
  logic [10:3] inverse_q;
  logic [10:3] pair_q;
  logic [10:3] q_sel_q;

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= {valid_q[10:3], in_valid};
  end

  always_ff @(posedge clk) begin
    inverse_q <= {inverse_q[9:3], in_mode == MODE_INV};
    pair_q <= {pair_q[9:3], in_mode == MODE_PAIR};
    q_sel_q <= {q_sel_q[9:3], in_q_sel};
  end

  // cycle 3, pre-add
  // the inverse butterfly takes v = b - a + q in [1, 2q), which the reduction
  // absorbs, and u = a + b, which is corrected in cycle 4 on its way to the
  // post stage. the other modes gate the second operands to zero.
  logic        preadd_inverse;
  logic [22:0] b_term;
  logic [24:0] a_term;
  logic [24:0] q_term;
  logic [23:0] u_raw_next;
  logic [24:0] v_sum;
  logic [24:0] v_carry;
  logic [23:0] v_next;

  assign preadd_inverse = in_mode == MODE_INV;
  assign b_term = preadd_inverse ? in_b : 23'd0;
  assign a_term = preadd_inverse ? ~25'(in_a) : 25'd0;
  assign q_term = preadd_inverse ? 25'(in_q_sel ? Q_DSA : Q_KEM) + 25'd1 : 25'd0;

  assign u_raw_next = 24'(in_a) + 24'(b_term);

  // b + ~a + q + 1
  bfu_csa_tree #(.WIDTH(25), .ROWS(3)) v_tree (
    .rows  ({25'(in_b), a_term, q_term}),
    .sum   (v_sum),
    .carry (v_carry)
  );

  assign v_next = 24'(v_sum + v_carry);

  logic [23:0] u_raw_q;
  logic [23:0] v_q;
  logic [22:0] z_q;

  always_ff @(posedge clk) begin
    u_raw_q <= u_raw_next;
    v_q <= v_next;
    z_q <= in_z;
  end

  // cycle 4, u correction
  logic [24:0] u_less_q;
  logic        u_carry;
  logic [22:0] u_q;

  assign u_less_q = 25'(u_raw_q) - (q_sel_q[3] ? 25'(Q_DSA) : 25'(Q_KEM));
  assign u_carry = !u_less_q[24];

  always_ff @(posedge clk) begin
    u_q <= u_carry ? u_less_q[22:0] : u_raw_q[22:0];
  end

  // cycle 5, the inverse butterfly halves u here rather than in the post stage
  // an odd u takes q first, so its half is u[22:1] + (q + 1) / 2
  logic [22:0] half_u;
  logic [22:0] post_u_q [5:9];
  logic [9:5]  u_odd_q;

  assign half_u = {1'b0, u_q[22:1]} + (u_q[0] ? (q_sel_q[4] ? HALF_Q_DSA : HALF_Q_KEM) : 23'd0);

  always_ff @(posedge clk) begin
    post_u_q[5] <= inverse_q[4] ? half_u : u_q;
    for (int c = 6; c <= 9; c++) begin
      post_u_q[c] <= post_u_q[c-1];
    end
    u_odd_q <= {u_odd_q[8:5], u_q[0]};
  end

  // cycles 4 to 6, multiply
  logic [46:0] product;

  bfu_mul multiply (
    .clk     (clk),
    .z       (z_q),
    .v       (v_q),
    .product (product)
  );

  // cycles 7 to 9, reduction
  logic [23:0] quotient_estimate;
  logic [1:0]  quotient_correction;
  logic [22:0] remainder;
  logic [23:0] remainder_less_q;

  bfu_reduce reduce (
    .clk                 (clk),
    .q_sel               (q_sel_q[8:6]),
    .product             (product),
    .quotient_estimate   (quotient_estimate),
    .quotient_correction (quotient_correction),
    .remainder           (remainder),
    .remainder_less_q    (remainder_less_q)
  );

  // the neighbour adds this product in its own cycle 10
  assign pair_product_out = remainder;

  // cycle 10, post stage
  // the own sum u + R, the pair sum p + R and each of them less q are formed
  // in parallel from R and R - q, and x is selected at the end, so that the
  // mode selects run beside the adders. the halving passes u through. y is
  // selected the same way from u - R, u - R + q and the halved R, made even
  // by q when odd.
  logic [22:0] post_u;
  logic [22:0] own_sum;
  logic [23:0] own_less_q;
  logic        own_carry;
  logic [22:0] pair_sum;
  logic [23:0] pair_less_q;
  logic        pair_carry;
  logic        post_sum_carry;
  logic [23:0] post_difference;
  logic        post_difference_borrow;
  logic [22:0] difference_plus_q;
  logic [23:0] remainder_even;
  logic [22:0] x_next;
  logic [22:0] y_next;

  assign post_u = post_u_q[9];

  // own sum
  assign own_sum = post_u + remainder;
  assign own_less_q = 24'(post_u) + remainder_less_q;
  assign own_carry = !own_less_q[23];

  // pair sum
  assign pair_sum = pair_product_in + remainder;
  assign pair_less_q = 24'(pair_product_in) + remainder_less_q;
  assign pair_carry = !pair_less_q[23];

  assign post_sum_carry = pair_q[9] ? pair_carry : own_carry;

  // own difference, and plus q
  assign post_difference = 24'(post_u) - 24'(remainder);
  assign post_difference_borrow = post_difference[23];
  assign difference_plus_q = post_u - remainder_less_q[22:0];

  // halved remainder
  assign remainder_even = 24'(remainder) + (remainder[0] ? 24'(q_sel_q[9] ? Q_DSA : Q_KEM) : 24'd0);

  always_comb begin
    if (pair_q[9])
      x_next = pair_carry ? pair_less_q[22:0] : pair_sum;
    else if (inverse_q[9])
      x_next = post_u;
    else
      x_next = own_carry ? own_less_q[22:0] : own_sum;
  end

  always_comb begin
    if (inverse_q[9])
      y_next = remainder_even[23:1];
    else if (pair_q[9])
      y_next = '0;
    else
      y_next = post_difference_borrow ? difference_plus_q : post_difference[22:0];
  end

  logic [22:0] x_q;
  logic [22:0] y_q;

  always_ff @(posedge clk) begin
    x_q <= x_next;
    y_q <= y_next;
  end

  // residue checker
  logic check_error;

  bfu_check check (
    .clk                    (clk),
    .a                      (in_a),
    .b                      (in_b),
    .z                      (in_z),
    .inject                 (in_inject),
    .preadd_inverse         (inverse_q[3]),
    .preadd_q_sel           (q_sel_q[3]),
    .v                      (v_q),
    .u_carry                (u_carry),
    .u                      (u_q),
    .product                (product),
    .quotient_estimate      (quotient_estimate),
    .quotient_correction    (quotient_correction),
    .remainder              (remainder),
    .pair_product           (pair_product_in),
    .post_u_odd             (u_odd_q[9]),
    .post_sum_carry         (post_sum_carry),
    .post_difference_borrow (post_difference_borrow),
    .output_inverse         (inverse_q[10]),
    .output_pair            (pair_q[10]),
    .output_q_sel           (q_sel_q[10]),
    .x                      (x_q),
    .y                      (y_q),
    .error                  (check_error)
  );

  // cycle 11, outputs
  // x and y wait here one cycle while the checker reads them, so that the
  // flag of the item comes out with its results.
  always_ff @(posedge clk) begin
    out_x <= x_q;
    out_y <= y_q;
    out_error <= check_error;
  end

  assign out_valid = valid_q[11];

endmodule
