module l2_thru (
  input  logic         clk,
  input  logic [295:0] l2_in,
  output logic [295:0] l2_out
);

  logic [295:0] rank1_q;
  logic [295:0] rank2_q;

  always_ff @(posedge clk) begin
    rank1_q <= l2_in;
    rank2_q <= rank1_q;
  end

  assign l2_out = rank2_q;

endmodule
