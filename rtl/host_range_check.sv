module host_range_check (
  input  logic [127:0] data,
  input  logic         q_sel,
  output logic         any_lane_bad
);

  logic [3:0] lane_bad;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (q_sel) begin
        lane_bad[i] = (data[32*i+23 +: 9] != 9'd0) | (data[32*i +: 23] >= 23'd8380417);
      end else begin
        lane_bad[i] = (data[32*i+12 +: 20] != 20'd0) | (data[32*i +: 12] >= 12'd3329);
      end
    end
  end

  assign any_lane_bad = |lane_bad;

endmodule
