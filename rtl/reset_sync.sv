module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [STAGES-1:0] stage,
  output logic              reset
);

  logic [STAGES-1:0] stage_sync_q;

  // assertion is synchronized as well as release
  always_ff @(posedge clk)
    stage_sync_q <= {stage_sync_q[STAGES-2:0], !reset_n};

  assign stage = stage_sync_q;
  assign reset = test_mode ? !reset_n : stage_sync_q[STAGES-1];

endmodule
