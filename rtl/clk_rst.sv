module clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic axi_clk_en,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_phase,
  output logic rst_core,
  output logic rst_core_window,
  output logic rst_axi
);

  logic       axi_clk_en_q;
  logic [4:0] core_stage;
  logic       window_sync_q;

  // axi clock
  always_ff @(posedge clk)
    axi_clk_en_q <= axi_clk_en;

  assign axi_phase = axi_clk_en_q;

  clock_gate u_axi_gate (
    .clk(clk),
    .enable(axi_clk_en_q),
    .scan_en(scan_en),
    .gated_clk(axi_clk)
  );

  // core reset
  reset_sync #(
    .STAGES(5)
  ) u_core_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .stage(core_stage),
    .reset(rst_core)
  );

  // register the window from the stages before, so that it equals stage 3, stage 4 or rst_core
  // from one flop. it gates the AXI ready ports, which keep only 166 ps after a clk edge
  // that falls between axi_clk edges. the first stage feeds only the second, as a synchronizer must.
  always_ff @(posedge clk)
    window_sync_q <= |core_stage[3:1];

  assign rst_core_window = test_mode ? !rst_n : window_sync_q;

  // axi reset
  reset_sync #(
    .STAGES(2)
  ) u_axi_sync (
    .clk(axi_clk),
    .reset_n(s_axi_aresetn),
    .test_mode(test_mode),
    .stage(),
    .reset(rst_axi)
  );

endmodule
