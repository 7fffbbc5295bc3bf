module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOAD = 1;
  localparam int UNLOAD = 2;
  localparam int NTT = 3;
  localparam int HASH_INIT = 7;
  localparam int HASH_ABSORB = 8;
  localparam int HASH_SQUEEZE = 9;
  localparam int PATIENCE = 2000;

  logic         clk;
  logic         rst_n;
  logic         axi_clk_en;
  logic         s_axi_aresetn;
  logic         host_in_valid;
  logic         host_in_ready;
  logic [127:0] host_in_data;
  logic         host_out_valid;
  logic         host_out_ready;
  logic [127:0] host_out_data;
  logic         mc_done;
  logic         mc_error_recovered;
  logic         mc_error_fatal;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [295:0] l2_in;
  logic [295:0] l2_out;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [9:0]   control;
  bit           checking;
  int           passed;
  int           failed;
  int           missed;
  int           out_beats;
  int           done_pulses;
  string        section;

  cozad_ntt u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .axi_clk_en         (axi_clk_en),
    .s_axi_aresetn      (s_axi_aresetn),
    .host_in_valid      (host_in_valid),
    .host_in_ready      (host_in_ready),
    .host_in_data       (host_in_data),
    .host_out_valid     (host_out_valid),
    .host_out_ready     (host_out_ready),
    .host_out_data      (host_out_data),
    .mc_done            (mc_done),
    .mc_error_recovered (mc_error_recovered),
    .mc_error_fatal     (mc_error_fatal),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .l2_in              (l2_in),
    .l2_out             (l2_out),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  always @(posedge clk)
    axi_clk_en <= !axi_clk_en;

  // control outputs, checked between edges
  assign control = {host_in_ready, host_out_valid, mc_done, mc_error_recovered, mc_error_fatal,
                    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};

  always @(negedge clk) begin
    if (checking) begin
      if (!$isunknown(control)) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL at %0t in %s: unknown control output, host_in_ready %b host_out_valid %b mc_done %b mc_error_recovered %b mc_error_fatal %b awready %b wready %b arready %b bvalid %b rvalid %b",
                   $time, section, control[9], control[8], control[7], control[6], control[5], control[4], control[3], control[2], control[1], control[0]);
      end
    end
  end

  always @(negedge clk) begin
    if (mc_done === 1'b1)
      done_pulses++;
  end

  // unknown data on every bus whose valid is low
  always @(negedge clk) begin
    if (host_in_valid !== 1'b1)
      host_in_data = 'x;
    if (s_axi_awvalid !== 1'b1)
      s_axi_awaddr = 'x;
    if (s_axi_wvalid !== 1'b1) begin
      s_axi_wdata = 'x;
      s_axi_wstrb = 'x;
    end
    if (s_axi_arvalid !== 1'b1)
      s_axi_araddr = 'x;
    l2_in = 'x;
  end

  // result stream taken every other cycle
  always @(posedge clk) begin
    if (host_out_valid === 1'b1 && host_out_ready === 1'b1)
      out_beats++;
  end

  always @(negedge clk)
    host_out_ready = !host_out_ready;

  task automatic stall(input string what);
    missed++;
    $display("FAIL at %0t in %s: %s did not happen within %0d cycles", $time, section, what, PATIENCE);
    if (missed >= 3) begin
      $display("xcheck: %0d passed, %0d failed", passed, failed + missed);
      $fatal(1, "x check stopped after three missed steps");
    end
  endtask

  task automatic send_beat(input logic [127:0] data);
    int waited;

    @(negedge clk);
    host_in_valid = 1'b1;
    host_in_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (host_in_ready !== 1'b1 && waited < PATIENCE);
    if (waited >= PATIENCE)
      stall("host_in transfer");
    @(negedge clk);
    host_in_valid = 1'b0;
  endtask

  function automatic logic [127:0] command(input int opcode, input int dst, input int src0, input int count, input bit last);
    logic [127:0] beat;

    beat = '0;
    beat[3:0] = opcode;
    beat[10:8] = src0;
    beat[18:16] = dst;
    beat[25] = last;
    beat[47:32] = count;
    return beat;
  endfunction

  function automatic logic [127:0] coefficients(input int first);
    logic [127:0] beat;

    for (int lane = 0; lane < 4; lane++)
      beat[32 * lane +: 32] = first + lane;
    return beat;
  endfunction

  task automatic wait_done(input int pulses);
    int waited;

    waited = 0;
    while (done_pulses < pulses && waited < PATIENCE) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= PATIENCE)
      stall("mc_done");
  endtask

  task automatic axi_read(input logic [11:0] addr);
    int waited;

    @(negedge clk);
    s_axi_rready = 1'b1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge u_dut.u_clk_rst.axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < PATIENCE);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge u_dut.u_clk_rst.axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < PATIENCE);
    if (waited >= PATIENCE)
      stall("AXI read");
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;

    @(negedge clk);
    s_axi_bready = 1'b1;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge u_dut.u_clk_rst.axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < PATIENCE);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge u_dut.u_clk_rst.axi_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < PATIENCE);
    if (waited >= PATIENCE)
      stall("AXI write");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    missed = 0;
    out_beats = 0;
    done_pulses = 0;
    checking = 1'b0;
    section = "power-up reset";
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_clk_en = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    host_in_valid = 1'b0;
    host_out_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // both resets have taken effect after eight clk edges
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #3;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);

    section = "register reads";
    for (int addr = 0; addr <= 12'h24; addr += 4)
      axi_read(addr);
    axi_write(12'h004, 32'h1);
    axi_write(12'h004, 32'h0);
    axi_write(12'h00C, 32'h7);

    section = "load and unload";
    send_beat(command(LOAD, 0, 0, 0, 1'b0));
    for (int beat = 0; beat < 64; beat++)
      send_beat(coefficients(4 * beat));
    wait_done(1);
    send_beat(command(UNLOAD, 0, 0, 0, 1'b0));
    wait_done(2);
    if (out_beats != 64) begin
      missed++;
      $display("FAIL in %s: %0d result beats, expected 64", section, out_beats);
    end

    section = "hash";
    send_beat(command(HASH_INIT, 0, 0, 0, 1'b0));
    wait_done(3);
    send_beat(command(HASH_ABSORB, 0, 0, 3, 1'b1));
    send_beat(128'h636261);
    wait_done(4);
    send_beat(command(HASH_SQUEEZE, 0, 0, 2, 1'b0));
    wait_done(5);

    section = "transform";
    send_beat(command(NTT, 4, 0, 0, 1'b0) | (128'd1 << 20));  // aux slot 1
    wait_done(6);
    axi_read(12'h020);

    section = "illegal command";
    send_beat(command(0, 0, 0, 0, 1'b0));
    repeat (40) @(negedge clk);
    if (mc_error_fatal !== 1'b1) begin
      missed++;
      $display("FAIL in %s: mc_error_fatal not raised", section);
    end
    axi_read(12'h010);

    section = "core reset during a load";
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #3;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    fork
      begin
        send_beat(command(LOAD, 1, 0, 0, 1'b0));
        for (int beat = 0; beat < 20; beat++)
          send_beat({4{32'd7}});
      end
    join_none
    repeat (15) @(posedge clk);
    #3;
    rst_n = 1'b0;
    disable fork;
    @(negedge clk);
    host_in_valid = 1'b0;
    repeat (12) @(posedge clk);
    #3;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    axi_read(12'h008);

    section = "axi reset";
    @(posedge clk);
    #3;
    s_axi_aresetn = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (12) @(posedge clk);
    #3;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    axi_read(12'h000);
    axi_write(12'h004, 32'h0);
    repeat (20) @(posedge clk);

    checking = 1'b0;
    $display("xcheck: %0d passed, %0d failed", passed, failed + missed);
    if (failed != 0 || missed != 0 || passed == 0)
      $fatal(1, "x check failed");
    $finish;
  end

endmodule
