module axi_regs_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_ERR_LOG = 12'h010;
  localparam logic [11:0] ADDR_INJECT = 12'h014;
  localparam logic [11:0] ADDR_DONE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_RECOVERED_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_LAST_CYCLES = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h435A_4E02;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam int          TOGETHER = 0;
  localparam int          AW_FIRST = 1;
  localparam int          W_FIRST = 2;
  localparam int          READY_HIGH = 0;
  localparam int          READY_TOGGLE = 1;
  localparam int          READY_RANDOM = 2;
  localparam int          READY_LOW = 3;
  localparam int          PULSE_DONE = 0;
  localparam int          PULSE_RECOVERED = 1;
  localparam int          PULSE_FATAL = 2;
  localparam int          PULSE_ERROR = 3;
  localparam int          PULSE_TAKEN = 4;
  localparam int          PULSE_ACCEPT = 5;

  logic        clk;
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        axi_clk_en;
  logic        scan_en;
  logic        test_mode;
  logic        axi_clk;
  logic        axi_phase;
  logic        rst_core;
  logic        rst_core_window;
  logic        rst_axi;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        ctrl_pause;
  logic        ctrl_mask_recovered;
  logic [1:0]  inject_kind;
  logic        inject_every;
  logic [1:0]  inject_bfu;
  logic [2:0]  inject_bank;
  logic [5:0]  pulse;
  logic        status_busy;
  logic        status_fatal;
  logic        status_hash_output;
  logic        status_idle;
  logic        error_fatal;
  logic [3:0]  error_cause;
  logic [3:0]  error_opcode;
  logic [3:0]  error_unit;
  logic [7:0]  error_pass;

  int          passed;
  int          failed;
  int          seed;
  int          b_mode;
  int          r_mode;
  bit          en_hold;
  bit          reset_checks;
  int          core_edges;
  int          axi_edges;
  realtime     axi_edge_time;
  bit          window_started;
  bit          window_ended;
  realtime     window_start;
  realtime     window_end;
  bit          ready_window;
  bit          axi_blocked;
  int          b_handshakes;
  int          r_handshakes;
  int          b_expected;
  int          r_expected;
  int          strobe_cycles;
  bit          strobe_last;
  bit          b_waiting;
  logic [1:0]  b_waiting_resp;
  bit          r_waiting;
  logic [31:0] r_waiting_data;
  logic [1:0]  r_waiting_resp;
  bit          pause_seen;
  realtime     aw_time;
  realtime     w_time;
  realtime     ar_time;
  string       section;
  int          clk_cycles;
  int          accept_cycle;
  int          okay_count;
  int          error_count;
  int          first_low;
  int          first_high;
  int          accept_edges;
  realtime     release_time;
  logic [15:0] low_edges_seen;
  logic [15:0] high_edges_seen;
  logic [1:0]  response;
  logic [31:0] read_value;
  logic [31:0] value;

  clk_rst u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .axi_clk_en      (axi_clk_en),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .axi_clk         (axi_clk),
    .axi_phase       (axi_phase),
    .rst_core        (rst_core),
    .rst_core_window (rst_core_window),
    .rst_axi         (rst_axi)
  );

  axi_regs dut (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .axi_phase          (axi_phase),
    .rst_core           (rst_core),
    .rst_core_window    (rst_core_window),
    .rst_axi            (rst_axi),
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
    .ctrl_pause         (ctrl_pause),
    .ctrl_pause_next    (),
    .ctrl_mask_recovered (ctrl_mask_recovered),
    .inject_kind        (inject_kind),
    .inject_every       (inject_every),
    .inject_bfu         (inject_bfu),
    .inject_bank        (inject_bank),
    .inject_taken       (pulse[PULSE_TAKEN]),
    .status_busy        (status_busy),
    .status_fatal       (status_fatal),
    .status_hash_output (status_hash_output),
    .status_idle        (status_idle),
    .cmd_accept         (pulse[PULSE_ACCEPT]),
    .event_done         (pulse[PULSE_DONE]),
    .event_recovered    (pulse[PULSE_RECOVERED]),
    .event_fatal        (pulse[PULSE_FATAL]),
    .error_valid        (pulse[PULSE_ERROR]),
    .error_fatal        (error_fatal),
    .error_cause        (error_cause),
    .error_opcode       (error_opcode),
    .error_unit         (error_unit),
    .error_pass         (error_pass)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL at %0t in %s: %s", $time, section, message);
    end
  endtask

  // clocks
  initial clk = 1'b0;
  always #5 clk = !clk;

  initial axi_clk_en = 1'b0;
  always @(posedge clk)
    axi_clk_en <= en_hold ? 1'b0 : !axi_clk_en;

  // reset reference, counted from the pin edges
  initial core_edges = 0;
  initial axi_edges = 0;
  initial axi_edge_time = 0;
  always @(s_axi_aresetn) axi_edges = 0;

  // the ready window opens after the 3rd clk edge from the fall and closes at the core release, or at the pins in
  // test mode. the readies follow it from the next axi_clk edge, so ready_window and axi_blocked are
  // nonblocking and read at an axi_clk edge as the values held before it.
  initial window_started = 1'b0;
  initial window_ended = 1'b0;

  always @(rst_n) begin
    core_edges = 0;
    if (rst_n === 1'b0) begin
      window_started = test_mode === 1'b1;
      window_start = $realtime;
      window_ended = 1'b0;
    end else begin
      window_ended = test_mode === 1'b1;
      window_end = $realtime;
    end
  end

  always @(posedge clk) begin
    core_edges = core_edges + 1;
    if (test_mode !== 1'b1 && rst_n === 1'b0 && core_edges == 3) begin
      window_started = 1'b1;
      window_start = $realtime;
    end
    if (test_mode !== 1'b1 && rst_n === 1'b1 && core_edges == 5) begin
      window_ended = 1'b1;
      window_end = $realtime;
    end
  end

  function automatic bit window_at(input realtime moment);
    return window_started && moment > window_start && !(window_ended && moment > window_end);
  endfunction

  always @(posedge axi_clk) begin
    axi_edges = axi_edges + 1;
    axi_edge_time = $realtime;
    ready_window <= window_at($realtime);
    axi_blocked <= axi_expected();
  end

  initial clk_cycles = 0;
  always @(posedge clk) clk_cycles = clk_cycles + 1;

  function automatic bit core_expected();
    if (test_mode)
      return !rst_n;
    return rst_n ? (core_edges < 5) : (core_edges >= 5);
  endfunction

  function automatic bit window_expected();
    if (test_mode)
      return !rst_n;
    return rst_n ? (core_edges < 5) : (core_edges >= 3);
  endfunction

  function automatic bit axi_expected();
    if (test_mode)
      return !s_axi_aresetn;
    return s_axi_aresetn ? (axi_edges < 2) : (axi_edges >= 2);
  endfunction

  always @(negedge clk) begin
    if (reset_checks) begin
      check(rst_core === core_expected(), $sformatf("rst_core %b after %0d edges, rst_n %b", rst_core, core_edges, rst_n));
      check(rst_core_window === window_expected(), $sformatf("rst_core_window %b after %0d edges, rst_n %b", rst_core_window, core_edges, rst_n));
      check(rst_axi === axi_expected(), $sformatf("rst_axi %b after %0d axi edges, aresetn %b", rst_axi, axi_edges, s_axi_aresetn));
      if (ready_window || axi_expected())
        check({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b000, "ready high in a reset window");
      if (axi_expected())
        check({s_axi_bvalid, s_axi_rvalid} === 2'b00, "valid high in axi reset");
    end
  end

  // axi outputs move only at axi_clk edges, except through the test mode bypass
  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_bresp or s_axi_rvalid or s_axi_rdata or s_axi_rresp) begin
    if (test_mode === 1'b0)
      check($realtime == axi_edge_time, $sformatf("axi outputs changed %0.1f ns after the last axi_clk edge", $realtime - axi_edge_time));
  end

  // responses stay until taken, and each is taken once
  always @(posedge axi_clk) begin
    if (b_waiting && !rst_axi)
      check(s_axi_bvalid === 1'b1 && s_axi_bresp === b_waiting_resp, "write response changed before bready");
    if (r_waiting && !rst_axi)
      check(s_axi_rvalid === 1'b1 && s_axi_rdata === r_waiting_data && s_axi_rresp === r_waiting_resp, "read response changed before rready");
    b_waiting = s_axi_bvalid && !s_axi_bready;
    b_waiting_resp = s_axi_bresp;
    r_waiting = s_axi_rvalid && !s_axi_rready;
    r_waiting_data = s_axi_rdata;
    r_waiting_resp = s_axi_rresp;
    if (s_axi_bvalid && s_axi_bready)
      b_handshakes++;
    if (s_axi_rvalid && s_axi_rready)
      r_handshakes++;
  end

  // write strobe width
  always @(posedge clk) begin
    if (dut.write_strobe === 1'b1) begin
      strobe_cycles++;
      check(!strobe_last, "write strobe longer than one clk cycle");
    end
    strobe_last = dut.write_strobe === 1'b1;
    if (ctrl_pause === 1'b1)
      pause_seen = 1'b1;
  end

  // response readies
  always @(posedge axi_clk) begin
    case (b_mode)
      READY_HIGH: s_axi_bready <= 1'b1;
      READY_TOGGLE: s_axi_bready <= !s_axi_bready;
      READY_RANDOM: s_axi_bready <= $random(seed);
      default: s_axi_bready <= 1'b0;
    endcase
    case (r_mode)
      READY_HIGH: s_axi_rready <= 1'b1;
      READY_TOGGLE: s_axi_rready <= !s_axi_rready;
      READY_RANDOM: s_axi_rready <= $random(seed);
      default: s_axi_rready <= 1'b0;
    endcase
  end

  // master, ignoring an axi_clk edge in the time step of the drive, which samples the old value
  task automatic send_aw(input logic [11:0] addr);
    realtime start;

    start = $realtime;
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1'b1;
    do
      @(posedge axi_clk);
    while ($realtime == start || s_axi_awready !== 1'b1);
    aw_time = $realtime;
    s_axi_awvalid <= 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb);
    realtime start;

    start = $realtime;
    s_axi_wdata <= data;
    s_axi_wstrb <= strb;
    s_axi_wvalid <= 1'b1;
    do
      @(posedge axi_clk);
    while ($realtime == start || s_axi_wready !== 1'b1);
    w_time = $realtime;
    s_axi_wvalid <= 1'b0;
  endtask

  task automatic take_b(output logic [1:0] resp);
    do
      @(posedge axi_clk);
    while (!(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1));
    resp = s_axi_bresp;
    b_expected++;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order, output logic [1:0] resp);
    int strobes;

    strobes = strobe_cycles;
    case (order)
      AW_FIRST: begin
        send_aw(addr);
        repeat (3) @(posedge axi_clk);
        send_w(data, strb);
      end
      W_FIRST: begin
        send_w(data, strb);
        repeat (2) @(posedge axi_clk);
        send_aw(addr);
      end
      default: begin
        fork
          send_aw(addr);
          send_w(data, strb);
        join
      end
    endcase
    take_b(resp);
    check(strobe_cycles - strobes == 1 || (resp !== OKAY && strobe_cycles == strobes), $sformatf("write to %h made %0d strobe cycles", addr, strobe_cycles - strobes));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    realtime start;

    start = $realtime;
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    do
      @(posedge axi_clk);
    while ($realtime == start || s_axi_arready !== 1'b1);
    ar_time = $realtime;
    s_axi_arvalid <= 1'b0;
    do
      @(posedge axi_clk);
    while (!(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1));
    data = s_axi_rdata;
    resp = s_axi_rresp;
    r_expected++;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order);
    logic [1:0] resp;

    axi_write(addr, data, strb, order, resp);
    check(resp === OKAY, $sformatf("write %h to %h answered %b", data, addr, resp));
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;

    axi_write(addr, data, 4'hF, TOGETHER, resp);
    check(resp === SLVERR, $sformatf("write to %h answered %b, not SLVERR", addr, resp));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;

    axi_read(addr, data, resp);
    check(data === expected && resp === expected_resp, $sformatf("read %h gave %h/%b, expected %h/%b", addr, data, resp, expected, expected_resp));
  endtask

  task automatic expect_reset_values();
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_CTRL, 32'd0, OKAY);
    expect_read(ADDR_STATUS, 32'd0, OKAY);
    expect_read(ADDR_EVENTS, 32'd0, OKAY);
    expect_read(ADDR_ERR_LOG, 32'd0, OKAY);
    expect_read(ADDR_INJECT, 32'd0, OKAY);
    expect_read(ADDR_DONE_COUNT, 32'd0, OKAY);
    expect_read(ADDR_RECOVERED_COUNT, 32'd0, OKAY);
    expect_read(ADDR_LAST_CYCLES, 32'd0, OKAY);
    check({ctrl_pause, ctrl_mask_recovered, inject_kind, inject_every, inject_bfu, inject_bank} === 10'd0, "clk outputs not at reset value");
  endtask

  // clk-domain pulses, driven between edges
  task automatic pulse_now(input int which);
    pulse[which] = 1'b1;
    @(negedge clk);
    pulse[which] = 1'b0;
  endtask

  task automatic pulse_cycle(input int which);
    @(negedge clk);
    pulse_now(which);
  endtask

  // pulse in the clk cycle at offset -1, 0 or +1 from the next write strobe
  task automatic pulse_at_strobe(input int offset, input int which);
    if (offset < 0) begin
      do
        @(negedge clk);
      while (!(dut.write_perform === 1'b1 && axi_phase === 1'b0));
    end else begin
      do
        @(negedge clk);
      while (dut.write_strobe !== 1'b1);
      repeat (offset) @(negedge clk);
    end
    pulse_now(which);
  endtask

  task automatic log_error(input bit fatal, input logic [3:0] cause, input logic [3:0] opcode, input logic [3:0] unit, input logic [7:0] pass);
    @(negedge clk);
    error_fatal = fatal;
    error_cause = cause;
    error_opcode = opcode;
    error_unit = unit;
    error_pass = pass;
    pulse_now(PULSE_ERROR);
  endtask

  // returns once the next handshake of an already raised arvalid happens, checking it comes at the first edge that
  // the reset references leave open
  task automatic expect_first_accept(input string label);
    bit      blocked;
    realtime start;

    start = $realtime;
    forever begin
      @(posedge axi_clk);
      if ($realtime == start)
        continue;
      blocked = ready_window || axi_blocked;
      if (s_axi_arready === 1'b1)
        break;
      check(blocked, $sformatf("%s: read not accepted at an unblocked edge", label));
    end
    ar_time = $realtime;
    check(!blocked, $sformatf("%s: read accepted in reset", label));
    s_axi_arvalid <= 1'b0;
    do
      @(posedge axi_clk);
    while (!(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1));
    r_expected++;
  endtask

  task automatic drop_rst_n();
    @(posedge clk);
    #3;
    rst_n = 1'b0;
  endtask

  task automatic raise_rst_n();
    @(posedge clk);
    #3;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_release();
    while (rst_core_window !== 1'b0)
      @(posedge clk);
    repeat (2) @(posedge axi_clk);
  endtask

  initial begin
    seed = 7;
    passed = 0;
    failed = 0;
    b_mode = READY_HIGH;
    r_mode = READY_HIGH;
    en_hold = 1'b0;
    reset_checks = 1'b0;
    strobe_cycles = 0;
    strobe_last = 1'b0;
    b_handshakes = 0;
    r_handshakes = 0;
    b_expected = 0;
    r_expected = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_araddr = 12'd0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    pulse = 6'd0;
    status_busy = 1'b0;
    status_fatal = 1'b0;
    status_hash_output = 1'b0;
    status_idle = 1'b0;
    error_fatal = 1'b0;
    error_cause = 4'd0;
    error_opcode = 4'd0;
    error_unit = 4'd0;
    error_pass = 8'd0;

    section = "power-up reset";
    repeat (6) @(posedge clk);
    #3;
    reset_checks = 1'b1;
    repeat (6) @(posedge clk);
    #3;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);

    section = "reset values";
    expect_reset_values();

    section = "read and write, byte strobes";
    write_ok(ADDR_CTRL, 32'h0000_0001, 4'hF, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0001, OKAY);
    check(ctrl_pause === 1'b1, "ctrl_pause not set");
    check(ctrl_mask_recovered === 1'b0, "ctrl_mask_recovered set by a write of pause");
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0002, OKAY);
    check(ctrl_pause === 1'b0 && ctrl_mask_recovered === 1'b1, "ctrl_mask_recovered not set alone");
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0003, OKAY);
    write_ok(ADDR_CTRL, 32'h0000_0000, 4'hE, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0003, OKAY);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFD, 4'h1, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0001, OKAY);
    check(ctrl_pause === 1'b1 && ctrl_mask_recovered === 1'b0, "ctrl_mask_recovered not cleared alone");
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE, 4'h0, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0001, OKAY);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFC, 4'h1, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0000, OKAY);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, TOGETHER);
    expect_read(ADDR_CTRL, 32'h0000_0000, OKAY);
    write_ok(ADDR_INJECT, 32'hFFFF_FFFF, 4'hF, TOGETHER);
    expect_read(ADDR_INJECT, 32'h0000_0737, OKAY);
    check({inject_bank, inject_bfu, inject_every, inject_kind} === {3'd7, 2'd3, 1'b1, 2'd3}, "inject outputs after full write");
    write_ok(ADDR_INJECT, 32'h0000_0000, 4'h2, TOGETHER);
    expect_read(ADDR_INJECT, 32'h0000_0037, OKAY);
    write_ok(ADDR_INJECT, 32'h0000_0521, 4'h1, TOGETHER);
    expect_read(ADDR_INJECT, 32'h0000_0021, OKAY);
    write_ok(ADDR_INJECT, 32'h0000_0500, 4'h0, TOGETHER);
    expect_read(ADDR_INJECT, 32'h0000_0021, OKAY);
    write_ok(ADDR_INJECT, 32'h0000_0516, 4'h3, TOGETHER);
    expect_read(ADDR_INJECT, 32'h0000_0516, OKAY);
    check({inject_bank, inject_bfu, inject_every, inject_kind} === {3'd5, 2'd1, 1'b1, 2'd2}, "inject outputs after byte writes");
    write_ok(ADDR_CTRL + 12'd2, 32'h0000_0001, 4'h1, TOGETHER);
    expect_read(ADDR_CTRL + 12'd1, 32'h0000_0001, OKAY);
    write_ok(ADDR_CTRL + 12'd3, 32'hFFFF_FF02, 4'h1, TOGETHER);
    expect_read(ADDR_CTRL + 12'd2, 32'h0000_0002, OKAY);
    check(ctrl_pause === 1'b0 && ctrl_mask_recovered === 1'b1, "ctrl outputs after a write at an aliased address");
    write_ok(ADDR_CTRL, 32'h0000_0000, 4'h1, TOGETHER);

    section = "unmapped and read-only";
    expect_read(12'h024, 32'd0, SLVERR);
    expect_read(12'h028, 32'd0, SLVERR);
    expect_read(12'h400, 32'd0, SLVERR);
    expect_read(12'hFFC, 32'd0, SLVERR);
    write_error(ADDR_ID, 32'h0);
    write_error(ADDR_STATUS, 32'hF);
    write_error(ADDR_DONE_COUNT, 32'h55);
    write_error(ADDR_RECOVERED_COUNT, 32'h55);
    write_error(ADDR_LAST_CYCLES, 32'h55);
    write_error(12'h024, 32'h1);
    write_error(12'h404, 32'h1);
    write_error(12'hFFC, 32'h1);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_CTRL, 32'd0, OKAY);
    expect_read(ADDR_DONE_COUNT, 32'd0, OKAY);
    expect_read(ADDR_RECOVERED_COUNT, 32'd0, OKAY);
    expect_read(ADDR_LAST_CYCLES, 32'd0, OKAY);
    expect_read(ADDR_INJECT, 32'h0000_0516, OKAY);

    section = "address and data order";
    write_ok(ADDR_CTRL, 32'h1, 4'h1, AW_FIRST);
    check(w_time > aw_time, "aw first: address not taken before data");
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    write_ok(ADDR_CTRL, 32'h0, 4'h1, W_FIRST);
    check(aw_time > w_time, "w first: data not taken before address");
    expect_read(ADDR_CTRL, 32'h0, OKAY);
    write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
    check(aw_time == w_time, "together: address and data not taken on one edge");
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    write_ok(ADDR_CTRL, 32'h2, 4'h1, AW_FIRST);
    expect_read(ADDR_CTRL, 32'h2, OKAY);
    write_ok(ADDR_CTRL, 32'h3, 4'h1, W_FIRST);
    expect_read(ADDR_CTRL, 32'h3, OKAY);
    write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);

    section = "read and write of one register on one edge";
    fork
      write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
      expect_read(ADDR_CTRL, 32'h0, OKAY);
    join
    check(aw_time == ar_time, "read and write not accepted on one edge");
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    fork
      write_ok(ADDR_CTRL, 32'h2, 4'h1, TOGETHER);
      expect_read(ADDR_CTRL, 32'h1, OKAY);
    join
    check(aw_time == ar_time, "read and write not accepted on one edge");
    expect_read(ADDR_CTRL, 32'h2, OKAY);
    write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);

    section = "response readies held, toggling and random";
    for (int mode = READY_HIGH; mode <= READY_RANDOM; mode++) begin
      b_mode = mode;
      r_mode = mode;
      for (int i = 0; i < 12; i++) begin
        value = $random(seed);
        value = {21'd0, value[10:8], 2'd0, value[5:4], 1'b0, 1'b1, value[1:0]};
        write_ok(ADDR_INJECT, value, 4'hF, i % 3);
        expect_read(ADDR_INJECT, value, OKAY);
        fork
          write_ok(ADDR_CTRL, {30'd0, value[1:0]}, 4'hF, (i + 1) % 3);
          expect_read(ADDR_INJECT, value, OKAY);
        join
        expect_read(ADDR_CTRL, {30'd0, value[1:0]}, OKAY);
      end
    end
    b_mode = READY_HIGH;
    r_mode = READY_HIGH;
    write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
    write_ok(ADDR_INJECT, 32'h0, 4'hF, TOGETHER);
    repeat (4) @(posedge axi_clk);
    check(b_handshakes == b_expected, $sformatf("%0d write responses for %0d writes", b_handshakes, b_expected));
    check(r_handshakes == r_expected, $sformatf("%0d read responses for %0d reads", r_handshakes, r_expected));

    section = "status";
    status_busy = 1'b1;
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    status_busy = 1'b0;
    status_fatal = 1'b1;
    expect_read(ADDR_STATUS, 32'h2, OKAY);
    status_fatal = 1'b0;
    status_hash_output = 1'b1;
    expect_read(ADDR_STATUS, 32'h4, OKAY);
    status_hash_output = 1'b0;
    status_idle = 1'b1;
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
    expect_read(ADDR_STATUS, 32'h8, OKAY);
    write_ok(ADDR_CTRL, 32'h2, 4'h1, TOGETHER);
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
    status_idle = 1'b0;

    section = "events at both axi_clk phases";
    while (axi_phase !== 1'b0)
      @(negedge clk);
    pulse_now(PULSE_DONE);
    pulse_now(PULSE_DONE);
    pulse_now(PULSE_RECOVERED);
    pulse_now(PULSE_RECOVERED);
    pulse_now(PULSE_FATAL);
    expect_read(ADDR_EVENTS, 32'h7, OKAY);
    expect_read(ADDR_DONE_COUNT, 32'd2, OKAY);
    expect_read(ADDR_RECOVERED_COUNT, 32'd2, OKAY);
    write_ok(ADDR_EVENTS, 32'h2, 4'hF, TOGETHER);
    expect_read(ADDR_EVENTS, 32'h5, OKAY);
    write_ok(ADDR_EVENTS, 32'h7, 4'h0, TOGETHER);
    expect_read(ADDR_EVENTS, 32'h5, OKAY);
    write_ok(ADDR_EVENTS, 32'hFFFF_FFFF, 4'h1, TOGETHER);
    expect_read(ADDR_EVENTS, 32'h0, OKAY);

    section = "clear in the cycle before, at and after an event, at both axi_clk alignments";
    for (int slip = 0; slip < 2; slip++) begin
      for (int which = PULSE_DONE; which <= PULSE_FATAL; which++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          fork
            write_ok(ADDR_EVENTS, 32'h7, 4'h1, (offset + 1) % 3);
            pulse_at_strobe(offset, which);
          join
          expect_read(ADDR_EVENTS, (offset >= 0) ? (32'd1 << which) : 32'd0, OKAY);
          write_ok(ADDR_EVENTS, 32'h7, 4'h1, TOGETHER);
        end
      end
      expect_read(ADDR_DONE_COUNT, 32'd5 + 3 * slip, OKAY);
      expect_read(ADDR_RECOVERED_COUNT, 32'd5 + 3 * slip, OKAY);
      do
        @(negedge clk);
      while (axi_clk_en !== 1'b0);
      en_hold = 1'b1;
      @(negedge clk);
      en_hold = 1'b0;
      repeat (3) @(posedge clk);
    end

    section = "recovered event with mask_recovered set";
    write_ok(ADDR_CTRL, 32'h2, 4'h1, TOGETHER);
    axi_read(ADDR_RECOVERED_COUNT, read_value, response);
    pulse_cycle(PULSE_RECOVERED);
    expect_read(ADDR_EVENTS, 32'h2, OKAY);
    expect_read(ADDR_RECOVERED_COUNT, read_value + 32'd1, OKAY);
    log_error(1'b0, 4'd1, 4'd5, 4'd0, 8'd0);
    expect_read(ADDR_ERR_LOG, 32'h8150_0000, OKAY);
    write_ok(ADDR_EVENTS, 32'h7, 4'h1, TOGETHER);
    write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);
    write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
    expect_read(ADDR_EVENTS, 32'h0, OKAY);

    section = "error log";
    log_error(1'b0, 4'd1, 4'd3, 4'd2, 8'd5);
    expect_read(ADDR_ERR_LOG, 32'h8132_0500, OKAY);
    log_error(1'b0, 4'd2, 4'd3, 4'd6, 8'd6);
    expect_read(ADDR_ERR_LOG, 32'h8132_0500, OKAY);
    log_error(1'b1, 4'd2, 4'd3, 4'd7, 8'd6);
    expect_read(ADDR_ERR_LOG, 32'h8132_0500, OKAY);
    log_error(1'b1, 4'd2, 4'd3, 4'd7, 8'd5);
    expect_read(ADDR_ERR_LOG, 32'hC132_0500, OKAY);
    write_ok(ADDR_ERR_LOG, 32'h0, 4'hF, TOGETHER);
    expect_read(ADDR_ERR_LOG, 32'h0, OKAY);
    log_error(1'b0, 4'd2, 4'd5, 4'd4, 8'd0);
    pulse_cycle(PULSE_ACCEPT);
    log_error(1'b1, 4'd1, 4'd5, 4'd1, 8'd0);
    expect_read(ADDR_ERR_LOG, 32'h8254_0000, OKAY);
    write_ok(ADDR_ERR_LOG, 32'h0, 4'h0, TOGETHER);
    expect_read(ADDR_ERR_LOG, 32'h8254_0000, OKAY);
    write_ok(ADDR_ERR_LOG, 32'hFFFF_FFFF, 4'h8, TOGETHER);
    expect_read(ADDR_ERR_LOG, 32'h0, OKAY);
    log_error(1'b1, 4'd3, 4'd0, 4'd0, 8'd0);
    expect_read(ADDR_ERR_LOG, 32'hC300_0000, OKAY);
    error_fatal = 1'b0;
    error_cause = 4'd4;
    error_opcode = 4'd1;
    error_unit = 4'd0;
    error_pass = 8'd63;
    fork
      write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);
      pulse_at_strobe(0, PULSE_ERROR);
    join
    expect_read(ADDR_ERR_LOG, 32'h8410_3F00, OKAY);
    fork
      write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);
      pulse_at_strobe(-1, PULSE_ERROR);
    join
    expect_read(ADDR_ERR_LOG, 32'h0, OKAY);
    fork
      write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);
      pulse_at_strobe(1, PULSE_ERROR);
    join
    expect_read(ADDR_ERR_LOG, 32'h8410_3F00, OKAY);
    write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);

    section = "injection, once and every access";
    write_ok(ADDR_INJECT, 32'h0000_0502, 4'hF, TOGETHER);
    check({inject_bank, inject_every, inject_kind} === {3'd5, 1'b0, 2'd2}, "once injection outputs");
    pulse_cycle(PULSE_TAKEN);
    check({inject_bank, inject_bfu, inject_every, inject_kind} === 8'd0, "once injection not cleared");
    expect_read(ADDR_INJECT, 32'h0, OKAY);
    write_ok(ADDR_INJECT, 32'h0000_0315, 4'hF, TOGETHER);
    pulse_cycle(PULSE_TAKEN);
    pulse_cycle(PULSE_TAKEN);
    expect_read(ADDR_INJECT, 32'h0000_0315, OKAY);
    write_ok(ADDR_INJECT, 32'h0000_0011, 4'hF, TOGETHER);
    fork
      write_ok(ADDR_INJECT, 32'h0000_0226, 4'hF, TOGETHER);
      pulse_at_strobe(0, PULSE_TAKEN);
    join
    expect_read(ADDR_INJECT, 32'h0000_0226, OKAY);
    write_ok(ADDR_INJECT, 32'h0000_0011, 4'hF, TOGETHER);
    fork
      write_ok(ADDR_INJECT, 32'h0000_0202, 4'hF, TOGETHER);
      pulse_at_strobe(0, PULSE_TAKEN);
    join
    expect_read(ADDR_INJECT, 32'h0000_0202, OKAY);
    fork
      write_ok(ADDR_INJECT, 32'h0000_0601, 4'h2, TOGETHER);
      pulse_at_strobe(0, PULSE_TAKEN);
    join
    expect_read(ADDR_INJECT, 32'h0000_0600, OKAY);
    fork
      write_ok(ADDR_INJECT, 32'h0000_0101, 4'hF, TOGETHER);
      pulse_at_strobe(1, PULSE_TAKEN);
    join
    expect_read(ADDR_INJECT, 32'h0, OKAY);
    fork
      write_ok(ADDR_INJECT, 32'h0000_0101, 4'hF, TOGETHER);
      pulse_at_strobe(-1, PULSE_TAKEN);
    join
    expect_read(ADDR_INJECT, 32'h0000_0101, OKAY);
    write_ok(ADDR_INJECT, 32'h0, 4'hF, TOGETHER);

    section = "counters wrap, command length saturates";
    @(negedge clk);
    force dut.done_count_q = 32'hFFFF_FFFF;
    force dut.recovered_count_q = 32'hFFFF_FFFE;
    @(negedge clk);
    release dut.done_count_q;
    release dut.recovered_count_q;
    pulse_now(PULSE_RECOVERED);
    pulse_now(PULSE_RECOVERED);
    expect_read(ADDR_RECOVERED_COUNT, 32'd0, OKAY);
    pulse_cycle(PULSE_ACCEPT);
    repeat (36) @(negedge clk);
    pulse_now(PULSE_DONE);
    expect_read(ADDR_DONE_COUNT, 32'd0, OKAY);
    expect_read(ADDR_LAST_CYCLES, 32'd37, OKAY);
    pulse_cycle(PULSE_ACCEPT);
    repeat (9) @(negedge clk);
    pulse = 6'd0;
    pulse[PULSE_DONE] = 1'b1;
    pulse[PULSE_ACCEPT] = 1'b1;
    accept_cycle = clk_cycles;
    @(negedge clk);
    pulse = 6'd0;
    expect_read(ADDR_LAST_CYCLES, 32'd10, OKAY);
    @(negedge clk);
    value = clk_cycles - accept_cycle;
    pulse_now(PULSE_DONE);
    expect_read(ADDR_LAST_CYCLES, value, OKAY);
    @(negedge clk);
    pulse[PULSE_DONE] = 1'b1;
    pulse[PULSE_ACCEPT] = 1'b1;
    @(negedge clk);
    pulse = 6'd0;
    expect_read(ADDR_LAST_CYCLES, 32'd0, OKAY);
    pulse_cycle(PULSE_ACCEPT);
    @(negedge clk);
    force dut.command_cycles_q = 32'hFFFF_FFFD;
    @(negedge clk);
    release dut.command_cycles_q;
    repeat (5) @(negedge clk);
    pulse_now(PULSE_DONE);
    expect_read(ADDR_LAST_CYCLES, 32'hFFFF_FFFF, OKAY);
    expect_read(ADDR_DONE_COUNT, 32'd4, OKAY);

    section = "rst_n alone: ready window on an idle bus";
    low_edges_seen = 16'd0;
    high_edges_seen = 16'd0;
    for (int slip = 0; slip < 2; slip++) begin
      for (int extra = 0; extra < 2; extra++) begin
        @(posedge axi_clk);
        repeat (slip) @(posedge clk);
        #3;
        rst_n = 1'b0;
        first_low = 0;
        for (int count = 1; count <= 10 + extra; count++) begin
          @(posedge clk);
          #1;
          check({s_axi_awready, s_axi_wready, s_axi_arready} === {3{!ready_window}}, $sformatf("readies %b at clk edge %0d after rst_n fell", {s_axi_awready, s_axi_wready, s_axi_arready}, count));
          if (first_low == 0 && s_axi_awready === 1'b0)
            first_low = count;
        end
        check(first_low == 4 || first_low == 5, $sformatf("readies first low at clk edge %0d after rst_n fell, 0 for never", first_low));
        low_edges_seen[first_low] = 1'b1;
        #2;
        rst_n = 1'b1;
        s_axi_araddr <= ADDR_ID;
        s_axi_arvalid <= 1'b1;
        fork
          begin
            first_high = 0;
            for (int count = 1; count <= 9; count++) begin
              @(posedge clk);
              #1;
              check({s_axi_awready, s_axi_wready} === {2{!ready_window}}, $sformatf("readies %b at clk edge %0d after rst_n rose", {s_axi_awready, s_axi_wready}, count));
              if (first_high == 0 && s_axi_awready === 1'b1)
                first_high = count;
            end
          end
          begin
            repeat (5) @(posedge clk);
            release_time = $realtime;
            accept_edges = 0;
            do begin
              @(posedge axi_clk);
              if ($realtime > release_time)
                accept_edges++;
            end while (s_axi_arready !== 1'b1 && accept_edges < 4);
            s_axi_arvalid <= 1'b0;
            check(accept_edges == 2, $sformatf("first read accepted at axi_clk edge %0d after the core release", accept_edges));
            if (s_axi_arready === 1'b1) begin
              do
                @(posedge axi_clk);
              while (!(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1));
              check(s_axi_rdata === ID_VALUE && s_axi_rresp === OKAY, "first read after an idle core reset");
              r_expected++;
            end
          end
        join
        check(first_high == 6 || first_high == 7, $sformatf("readies first high at clk edge %0d after rst_n rose, 0 for never", first_high));
        high_edges_seen[first_high] = 1'b1;
      end
    end
    check(low_edges_seen[5:4] === 2'b11 && high_edges_seen[7:6] === 2'b11, $sformatf("readies fell at edges %b and rose at edges %b", low_edges_seen, high_edges_seen));

    section = "rst_n alone: a response waiting across the reset";
    write_ok(ADDR_CTRL, 32'h3, 4'h1, TOGETHER);
    write_ok(ADDR_INJECT, 32'h0000_0315, 4'hF, TOGETHER);
    pulse_cycle(PULSE_FATAL);
    log_error(1'b0, 4'd1, 4'd3, 4'd2, 8'd5);
    b_mode = READY_LOW;
    fork
      axi_write(ADDR_CTRL, 32'h0, 4'h1, TOGETHER, response);
      begin
        repeat (3) @(posedge axi_clk);
        drop_rst_n();
        repeat (12) @(posedge clk);
        check(s_axi_bvalid === 1'b1 && s_axi_bresp === OKAY, "write response lost in core reset");
        b_mode = READY_HIGH;
      end
    join
    check(response === OKAY, "write before the core reset not answered OKAY");
    s_axi_araddr <= ADDR_CTRL;
    s_axi_arvalid <= 1'b1;
    fork
      expect_first_accept("rst_n alone");
      begin
        repeat (5) @(posedge clk);
        raise_rst_n();
      end
    join
    check(s_axi_rdata === 32'd0 && s_axi_rresp === OKAY, "first read after core release");
    check(ctrl_pause === 1'b0, "ctrl_pause kept through core reset");
    expect_reset_values();

    section = "rst_n alone: address taken before the window, data after release";
    fork
      axi_write(ADDR_CTRL, 32'h1, 4'h1, AW_FIRST, response);
      begin
        @(posedge axi_clk);
        while (s_axi_awvalid === 1'b1)
          @(posedge axi_clk);
        drop_rst_n();
        repeat (10) @(posedge clk);
        raise_rst_n();
      end
    join
    check(response === SLVERR, "write held across core reset not answered SLVERR");
    expect_read(ADDR_CTRL, 32'h0, OKAY);
    check(ctrl_pause === 1'b0, "write held across core reset took effect");
    check(w_time > aw_time, "data before address in held write");

    section = "rst_n alone, swept against a write in flight";
    okay_count = 0;
    error_count = 0;
    for (int order = TOGETHER; order <= W_FIRST; order++) begin
      for (int offset = 0; offset < 14; offset++) begin
        pause_seen = 1'b0;
        fork
          axi_write(ADDR_CTRL, 32'h3, 4'h1, order, response);
          begin
            repeat (offset) @(posedge clk);
            drop_rst_n();
            while (rst_core !== 1'b1)
              @(posedge clk);
            repeat (6) @(posedge clk);
            raise_rst_n();
          end
        join
        if (response === OKAY)
          okay_count++;
        else
          error_count++;
        check(response === OKAY || response === SLVERR, "swept write answered badly");
        check((response === OKAY) == pause_seen, $sformatf("order %0d offset %0d: response %b but pause seen %b", order, offset, response, pause_seen));
        wait_core_release();
        axi_read(ADDR_CTRL, read_value, response);
        check(read_value === 32'h0 || (read_value === 32'h3 && pause_seen), $sformatf("order %0d offset %0d: CTRL %h after core reset", order, offset, read_value));
        write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
      end
    end
    check(okay_count > 0 && error_count > 0, $sformatf("sweep gave %0d okay and %0d slverr", okay_count, error_count));

    section = "s_axi_aresetn alone, in mid-transfer";
    write_ok(ADDR_CTRL, 32'h3, 4'h1, TOGETHER);
    write_ok(ADDR_INJECT, 32'h0000_0315, 4'hF, TOGETHER);
    pulse_cycle(PULSE_DONE);
    pulse_cycle(PULSE_RECOVERED);
    log_error(1'b0, 4'd2, 4'd4, 4'd3, 8'd9);
    r_mode = READY_LOW;
    fork
      begin
        fork
          expect_read(ADDR_INJECT, 32'h0000_0315, OKAY);
          send_aw(ADDR_CTRL);
        join_none
        repeat (6) @(posedge axi_clk);
        check(s_axi_rvalid === 1'b1 && s_axi_awready === 1'b0, "transfers not in flight before axi reset");
        @(posedge clk);
        #3;
        s_axi_aresetn = 1'b0;
        @(posedge axi_clk);
        disable fork;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        r_mode = READY_HIGH;
        repeat (6) @(posedge axi_clk);
        check(ctrl_pause === 1'b1 && ctrl_mask_recovered === 1'b1 && inject_bank === 3'd3, "clk registers changed by axi reset");
        @(posedge clk);
        #3;
        s_axi_aresetn = 1'b1;
        @(posedge axi_clk);
        s_axi_araddr <= ADDR_CTRL;
        s_axi_arvalid <= 1'b1;
        expect_first_accept("s_axi_aresetn alone");
        check(s_axi_rdata === 32'h3 && s_axi_rresp === OKAY, "first read after axi release");
      end
    join
    r_expected = r_handshakes;
    b_expected = b_handshakes;
    expect_read(ADDR_CTRL, 32'h3, OKAY);
    expect_read(ADDR_INJECT, 32'h0000_0315, OKAY);
    expect_read(ADDR_EVENTS, 32'h3, OKAY);
    expect_read(ADDR_ERR_LOG, 32'h8243_0900, OKAY);
    expect_read(ADDR_DONE_COUNT, 32'd1, OKAY);
    expect_read(ADDR_RECOVERED_COUNT, 32'd1, OKAY);
    write_ok(ADDR_CTRL, 32'h0, 4'h1, AW_FIRST);
    expect_read(ADDR_CTRL, 32'h0, OKAY);

    section = "s_axi_aresetn alone, swept against a write in flight";
    for (int offset = 0; offset < 8; offset++) begin
      write_ok(ADDR_INJECT, 32'h0000_0105, 4'hF, TOGETHER);
      fork
        begin
          fork
            axi_write(ADDR_INJECT, 32'h0000_0206, 4'hF, TOGETHER, response);
          join_none
          repeat (offset) @(posedge clk);
          #3;
          s_axi_aresetn = 1'b0;
          repeat (2) @(posedge axi_clk);
          disable fork;
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          repeat (4) @(posedge axi_clk);
          #3;
          s_axi_aresetn = 1'b1;
          repeat (3) @(posedge axi_clk);
        end
      join
      b_expected = b_handshakes;
      axi_read(ADDR_INJECT, read_value, response);
      check(read_value === 32'h0000_0105 || read_value === 32'h0000_0206, $sformatf("inject %h after axi reset", read_value));
      check((read_value === 32'h0000_0206) == (inject_kind === 2'd2), "inject output disagrees with register");
    end
    check(b_handshakes == b_expected && r_handshakes == r_expected, "response counts after axi resets");

    section = "both resets, in mid-transfer";
    write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
    fork
      begin
        fork
          send_aw(ADDR_INJECT);
        join_none
        repeat (2) @(posedge axi_clk);
        @(posedge clk);
        #3;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        @(posedge axi_clk);
        disable fork;
        s_axi_awvalid <= 1'b0;
        repeat (10) @(posedge clk);
        #3;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        @(posedge axi_clk);
        s_axi_araddr <= ADDR_CTRL;
        s_axi_arvalid <= 1'b1;
        expect_first_accept("both resets");
        check(s_axi_rdata === 32'h0 && s_axi_rresp === OKAY, "first read after both resets");
      end
    join
    expect_reset_values();

    section = "core release just after axi release, read waiting";
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (10) @(posedge clk);
    #3;
    s_axi_aresetn = 1'b1;
    repeat (2) @(posedge clk);
    #3;
    rst_n = 1'b1;
    repeat (2) @(posedge axi_clk);
    s_axi_araddr <= ADDR_ID;
    s_axi_arvalid <= 1'b1;
    expect_first_accept("core after axi");
    check(s_axi_rdata === ID_VALUE, "first read after staggered release");

    section = "test mode bypass";
    repeat (4) @(posedge clk);
    #2;
    test_mode = 1'b1;
    #1;
    check(rst_core === 1'b0 && rst_core_window === 1'b0 && rst_axi === 1'b0, "test mode outputs with pins high");
    rst_n = 1'b0;
    #1;
    check(rst_core === 1'b1 && rst_core_window === 1'b1 && rst_axi === 1'b0, "test mode core bypass");
    s_axi_aresetn = 1'b0;
    #1;
    check(rst_axi === 1'b1, "test mode axi bypass");
    repeat (10) @(posedge clk);
    #3;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    #1;
    check(rst_core === 1'b0 && rst_core_window === 1'b0 && rst_axi === 1'b0, "test mode release");
    repeat (6) @(posedge clk);
    #1;
    test_mode = 1'b0;
    repeat (4) @(posedge axi_clk);
    expect_reset_values();

    section = "scan shift opens the gate";
    en_hold = 1'b1;
    repeat (3) @(posedge clk);
    fork
      begin
        int clk_edges;
        int gated_edges;

        clk_edges = 0;
        gated_edges = 0;
        fork
          begin
            repeat (10) begin
              @(posedge clk);
              clk_edges++;
            end
          end
          forever begin
            @(posedge axi_clk);
            gated_edges++;
          end
        join_any
        #1;
        disable fork;
        check(gated_edges == 0, $sformatf("axi_clk ran %0d edges with axi_clk_en low", gated_edges));
        #2;
        scan_en = 1'b1;
        gated_edges = 0;
        fork
          repeat (10) @(posedge clk);
          forever begin
            @(posedge axi_clk);
            gated_edges++;
          end
        join_any
        #1;
        disable fork;
        check(gated_edges == 10, $sformatf("axi_clk ran %0d of 10 edges in scan shift", gated_edges));
        #2;
        scan_en = 1'b0;
      end
    join
    en_hold = 1'b0;
    repeat (4) @(posedge clk);
    expect_read(ADDR_ID, ID_VALUE, OKAY);

    check(b_handshakes == b_expected, $sformatf("%0d write responses for %0d writes", b_handshakes, b_expected));
    check(r_handshakes == r_expected, $sformatf("%0d read responses for %0d reads", r_handshakes, r_expected));
    $display("axi_regs unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "axi_regs unit bench failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "axi_regs unit bench timed out in %s", section);
  end

endmodule
