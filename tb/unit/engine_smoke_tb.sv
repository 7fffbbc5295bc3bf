module engine_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOAD = 1;
  localparam int UNLOAD = 2;
  localparam int NTT = 3;
  localparam int INTT = 4;
  localparam int PMUL = 5;
  localparam int BMUL = 6;
  localparam int HASH_INIT = 7;
  localparam int HASH_ABSORB = 8;
  localparam int HASH_SQUEEZE = 9;
  localparam int SAMPLE = 10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] EVENTS = 12'h00C;
  localparam logic [11:0] ERR_LOG = 12'h010;
  localparam logic [11:0] INJECT = 12'h014;
  localparam logic [11:0] RECOVERED_COUNT = 12'h01C;
  localparam logic [11:0] LAST_CYCLES = 12'h020;

  // entries of the vector files
  localparam int KEM_A = 0;
  localparam int KEM_A_NTT = 1;
  localparam int KEM_A_INTT = 2;
  localparam int KEM_B = 3;
  localparam int KEM_PMUL = 4;
  localparam int KEM_BMUL = 5;
  localparam int DSA_A = 6;
  localparam int DSA_A_NTT = 7;
  localparam int DSA_A_INTT = 8;
  localparam int DSA_B = 9;
  localparam int DSA_PMUL = 10;
  localparam int KEM_SAMPLE = 11;
  localparam int DSA_SAMPLE = 12;
  localparam int SHORT_MESSAGE = 0;
  localparam int SHORT_DIGEST = 1;
  localparam int LONG_MESSAGE = 3;
  localparam int LONG_DIGEST = 16;
  localparam int KEM_SEED = 36;
  localparam int DSA_SEED = 39;
  localparam int EMPTY_DIGEST = 42;

  localparam int NTT_LIMIT = 376;
  localparam int BUTTERFLY_LIMIT = 14;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         host_in_valid = 1'b0;
  logic         host_in_ready;
  logic [127:0] host_in_data = '0;
  logic         host_out_valid;
  logic         host_out_ready = 1'b1;
  logic [127:0] host_out_data;
  logic         mc_done;
  logic         mc_error_recovered;
  logic         mc_error_fatal;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [295:0] l2_in = '0;
  logic [295:0] l2_out;
  logic [15:0]  scan_out;

  cozad_ntt dut (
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
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  always #0.4167 clk = ~clk;

  logic [22:0]  polys [13 * 256];
  logic [127:0] stream_beats [43];

  int           passed = 0;
  int           failed = 0;
  int unsigned  edge_count = 0;
  int unsigned  done_edge = 0;
  int unsigned  accept_edge = 0;
  int unsigned  send_edge = 0;
  int           done_pulses = 0;
  int           recovered_pulses = 0;
  bit           random_ready = 1'b0;
  bit           stall_output = 1'b0;
  logic [127:0] received [$];

  // edge bookkeeping, sampled 0.1 ns after each edge
  bit           enable_sampled = 1'b0;
  bit           axi_edge_now = 1'b0;

  always @(posedge clk) begin
    axi_edge_now = enable_sampled;
    enable_sampled = axi_clk_en;
    edge_count++;
    #0.1;
    axi_clk_en = ~axi_clk_en;
    host_out_ready = random_ready ? 1'($urandom_range(0, 1)) : !stall_output;
    if (mc_done) begin
      done_pulses++;
      done_edge = edge_count;
    end
    if (mc_error_recovered) begin
      recovered_pulses++;
    end
    if (host_out_valid && host_out_ready) begin
      received.push_back(host_out_data);
    end
  end

  // bank pins
  logic [7:0]   bank_read;
  logic [7:0]   bank_write;
  logic [6:0]   bank_read_row [8];
  logic [6:0]   bank_write_row [8];

  for (genvar k = 0; k < 8; k++) begin : g_bank_pins
    assign bank_read[k] = dut.banks[k].u_bank.ren_q;
    assign bank_write[k] = dut.banks[k].u_bank.wen_q;
    assign bank_read_row[k] = dut.banks[k].u_bank.raddr_q;
    assign bank_write_row[k] = dut.banks[k].u_bank.waddr_q;
  end

  // butterfly path, from the edge that sets the read pins of an item to the edge that sets its write pins
  bit           timing_items = 1'b0;
  int unsigned  read_edges [$];
  logic [31:0]  read_rows [$];
  int           items_timed = 0;
  int           items_mismatched = 0;
  int           path_min = 0;
  int           path_max = 0;
  int           path_worst = 0;
  int           items_total = 0;

  always @(posedge clk) begin
    logic [31:0] rows_read;
    logic [31:0] rows_written;
    int          path;
    #0.05;
    rows_read = '0;
    rows_written = '0;
    for (int k = 0; k < 8; k++) begin
      if (bank_read[k]) rows_read[bank_read_row[k][4:0]] = 1'b1;
      if (bank_write[k]) rows_written[bank_write_row[k][4:0]] = 1'b1;
    end

    // a written row must match a row of the paired read below the slot bits
    if (timing_items && |bank_write) begin
      if (read_edges.size() == 0) begin
        items_mismatched++;
      end else begin
        path = int'(edge_count - read_edges.pop_front());
        if ((rows_written & ~read_rows.pop_front()) != '0) items_mismatched++;
        path_min = (items_timed == 0 || path < path_min) ? path : path_min;
        path_max = (items_timed == 0 || path > path_max) ? path : path_max;
        items_timed++;
      end
    end
    if (timing_items && |bank_read) begin
      read_edges.push_back(edge_count);
      read_rows.push_back(rows_read);
    end
  end

  // a held beat stays unchanged until taken
  logic         held_valid = 1'b0;
  logic [127:0] held_data;

  always @(posedge clk) begin
    #0.15;
    if (held_valid && !mc_error_fatal && rst_n) begin
      check(host_out_valid === 1'b1 && host_out_data === held_data, "host_out beat held until taken");
    end
    held_valid = host_out_valid && !host_out_ready;
    held_data = host_out_data;
  end

  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic logic [127:0] command_beat(input int opcode, input int modulus, input int src0, input int src1,
                                                input int dst, input int aux, input int shake256, input int last,
                                                input int count);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'(opcode);
    beat[4] = 1'(modulus);
    beat[10:8] = 3'(src0);
    beat[14:12] = 3'(src1);
    beat[18:16] = 3'(dst);
    beat[22:20] = 3'(aux);
    beat[24] = 1'(shake256);
    beat[25] = 1'(last);
    beat[47:32] = 16'(count);
    return beat;
  endfunction

  function automatic logic [127:0] poly_beat(input int poly, input int k);
    logic [127:0] beat;
    beat = '0;
    for (int i = 0; i < 4; i++) begin
      beat[32*i +: 23] = polys[256*poly + 4*k + i];
    end
    return beat;
  endfunction

  // host stream

  task automatic send(input logic [127:0] beat);
    host_in_valid = 1'b1;
    host_in_data = beat;
    while (!host_in_ready) step();
    send_edge = edge_count;
    step();
    host_in_valid = 1'b0;
  endtask

  task automatic command(input int opcode, input int modulus = 0, input int src0 = 0, input int src1 = 0,
                         input int dst = 0, input int aux = 0, input int shake256 = 0, input int last = 0,
                         input int count = 0);
    send(command_beat(opcode, modulus, src0, src1, dst, aux, shake256, last, count));
    accept_edge = send_edge;
  endtask

  task automatic wait_done(output int cycles, input string what);
    int earlier;
    int waited;
    earlier = done_pulses;
    waited = 0;
    while (done_pulses == earlier && !mc_error_fatal && waited < 4000) begin
      step();
      waited++;
    end
    check(done_pulses == earlier + 1, {what, " completes"});
    cycles = int'(done_edge - accept_edge);
  endtask

  task automatic load(input int slot, input int modulus, input int poly);
    int cycles;
    command(LOAD, modulus, 0, 0, slot);
    for (int k = 0; k < 64; k++) begin
      send(poly_beat(poly, k));
    end
    wait_done(cycles, $sformatf("LOAD slot %0d", slot));
    check(cycles <= 80, $sformatf("LOAD in %0d cycles", cycles));
    if (slot == 0) $display("LOAD: %0d cycles", cycles);
  endtask

  task automatic unload(input int slot, input int poly, input string what);
    int cycles;
    int wrong;
    received.delete();
    command(UNLOAD, 0, slot);
    wait_done(cycles, {what, " UNLOAD"});
    repeat (2) step();
    wrong = 0;
    if (received.size() != 64) begin
      wrong = 64;
    end else begin
      for (int k = 0; k < 64; k++) begin
        if (received[k] !== poly_beat(poly, k)) begin
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of 64 beats wrong, %0d received", what, wrong, received.size()));
    if (!random_ready) begin
      check(cycles <= 80, $sformatf("%s: UNLOAD in %0d cycles", what, cycles));
    end
    if (slot == 4 && poly == KEM_A_NTT) $display("UNLOAD: %0d cycles", cycles);
  endtask

  task automatic run(input int opcode, input int modulus, input int src0, input int src1, input int dst,
                     input int aux, input int limit, input string what);
    int cycles;
    read_edges.delete();
    read_rows.delete();
    items_timed = 0;
    items_mismatched = 0;
    timing_items = 1'b1;
    command(opcode, modulus, src0, src1, dst, aux);
    wait_done(cycles, what);
    timing_items = 1'b0;
    $display("%s: %0d cycles, bank read to bank write %0d to %0d cycles over %0d items", what, cycles, path_min,
             path_max, items_timed);
    check(cycles <= limit, $sformatf("%s within %0d cycles", what, limit));

    check(items_timed > 0 && read_edges.size() == 0 && items_mismatched == 0,
          $sformatf("%s: %0d items written, %0d reads unwritten, %0d writes unpaired", what, items_timed,
                    read_edges.size(), items_mismatched));
    check(path_max <= BUTTERFLY_LIMIT, $sformatf("%s: bank read to bank write in %0d cycles, limit %0d", what,
                                                 path_max, BUTTERFLY_LIMIT));
    path_worst = path_max > path_worst ? path_max : path_worst;
    items_total += items_timed;
  endtask

  task automatic squeeze_check(input int count, input int first, input string what);
    int cycles;
    int wrong;
    received.delete();
    command(HASH_SQUEEZE, 0, 0, 0, 0, 0, 0, 0, count);
    wait_done(cycles, what);
    $display("%s: %0d cycles", what, cycles);
    repeat (2) step();
    wrong = 0;
    for (int k = 0; k < count; k++) begin
      if (k >= received.size() || received[k] !== stream_beats[first + k]) begin
        wrong++;
      end
    end
    check(wrong == 0 && received.size() == count, $sformatf("%s: %0d of %0d beats wrong", what, wrong, count));
  endtask

  task automatic absorb(input int count, input int last, input int first, input string what);
    int cycles;
    command(HASH_ABSORB, 0, 0, 0, 0, 0, 0, last, count);
    for (int k = 0; k < (count + 15) / 16; k++) begin
      send(stream_beats[first + k]);
    end
    wait_done(cycles, what);
  endtask

  task automatic simple(input int opcode, input int modulus = 0, input int dst = 0, input int shake256 = 0,
                        input string what = "");
    int cycles;
    command(opcode, modulus, 0, 0, dst, 0, shake256);
    wait_done(cycles, what);
  endtask

  // registers

  task automatic axi_edge();
    do step(); while (!axi_edge_now);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      axi_edge();
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) axi_edge();
    axi_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (!s_axi_arready) axi_edge();
    axi_edge();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) axi_edge();
    data = s_axi_rdata;
    axi_edge();
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data);
    check(data === value, $sformatf("%s: read %08x, expected %08x", what, data, value));
  endtask

  // resets and failures

  task automatic reset_core();
    step();
    rst_n = 1'b0;
    repeat (10) step();
    rst_n = 1'b1;
    repeat (6) step();
  endtask

  task automatic wait_fatal(input int limit, input string what);
    int waited;
    waited = 0;
    while (!mc_error_fatal && waited < limit) begin
      step();
      waited++;
    end
    check(mc_error_fatal === 1'b1, {what, " ends as fatal"});
  endtask

  task automatic expect_closed(input string what);
    bit offered;
    offered = 1'b0;
    host_in_valid = 1'b1;
    host_in_data = command_beat(HASH_INIT, 0, 0, 0, 0, 0, 0, 0, 0);
    repeat (20) begin
      step();
      offered = offered | host_in_ready | host_out_valid | mc_done;
    end
    host_in_valid = 1'b0;
    check(!offered && mc_error_fatal, {what, ": nothing accepted or offered after the fatal error"});
  endtask

  // recovery of a once injection during a command
  task automatic recover(input logic [31:0] inject, input int opcode, input int src0, input int src1, input int dst,
                         input int aux, input int result, input logic [31:0] log_value, input string what);
    int recovered_before;
    int cycles;
    axi_write(ERR_LOG, 32'd0);
    axi_write(INJECT, inject);
    recovered_before = recovered_pulses;
    command(opcode, 0, src0, src1, dst, aux);
    wait_done(cycles, what);
    repeat (2) step();
    check(recovered_pulses == recovered_before + 1,
          $sformatf("%s: %0d recovered pulses", what, recovered_pulses - recovered_before));
    expect_register(ERR_LOG, log_value, {what, " ERR_LOG"});
    expect_register(INJECT, 32'd0, {what, " INJECT returns to 0"});
    unload(dst, result, what);
  endtask

  // a once residue injection in a PMUL, recovered with mask_recovered set or clear
  task automatic recover_masked(input bit mask, input string what);
    int recovered_before;
    int cycles;
    logic [31:0] count;
    axi_write(CTRL, {30'd0, mask, 1'b0});
    expect_register(CTRL, {30'd0, mask, 1'b0}, {what, " CTRL"});
    axi_write(ERR_LOG, 32'd0);
    axi_write(EVENTS, 32'h7);
    axi_read(RECOVERED_COUNT, count);
    axi_write(INJECT, 32'h0000_0001);
    recovered_before = recovered_pulses;
    command(PMUL, 0, 0, 1, 4);
    wait_done(cycles, what);
    repeat (2) step();
    check(recovered_pulses == recovered_before + (mask ? 0 : 1),
          $sformatf("%s: %0d recovered pulses", what, recovered_pulses - recovered_before));
    expect_register(EVENTS, 32'h3, {what, " EVENTS"});
    expect_register(RECOVERED_COUNT, count + 32'd1, {what, " RECOVERED_COUNT"});
    expect_register(ERR_LOG, 32'h8150_0000, {what, " ERR_LOG"});
    expect_register(INJECT, 32'd0, {what, " INJECT returns to 0"});
    unload(4, KEM_PMUL, what);
  endtask

  initial begin
    int cycles;
    int recovered_before;
    logic [31:0] data;
    string vectors;

    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/engine/vectors";
    $readmemh({vectors, "/engine_polys.hex"}, polys);
    $readmemh({vectors, "/engine_beats.hex"}, stream_beats);
    check(polys[0] !== 'x && stream_beats[0] !== 'x, {"vectors read from ", vectors});
    repeat (12) step();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) step();
    expect_register(ID, 32'h435A4E02, "ID");
    expect_register(CTRL, 32'd0, "CTRL after reset");

    // ML-KEM transforms
    load(0, 0, KEM_A);
    run(NTT, 0, 0, 0, 4, 3, NTT_LIMIT, "NTT q=3329");
    unload(4, KEM_A_NTT, "NTT q=3329");
    unload(0, KEM_A, "NTT source kept");
    run(INTT, 0, 4, 0, 1, 7, NTT_LIMIT, "INTT q=3329");
    unload(1, KEM_A, "INTT of NTT q=3329");
    run(INTT, 0, 0, 0, 5, 3, NTT_LIMIT, "INTT q=3329 random");
    unload(5, KEM_A_INTT, "INTT q=3329");

    // ML-DSA transforms
    load(2, 1, DSA_A);
    run(NTT, 1, 2, 0, 3, 6, NTT_LIMIT, "NTT q=8380417");
    unload(3, DSA_A_NTT, "NTT q=8380417");
    unload(2, DSA_A, "NTT q=8380417 source kept");
    run(INTT, 1, 3, 0, 1, 5, NTT_LIMIT, "INTT q=8380417");
    unload(1, DSA_A, "INTT of NTT q=8380417");
    run(INTT, 1, 2, 0, 3, 6, NTT_LIMIT, "INTT q=8380417 random");
    unload(3, DSA_A_INTT, "INTT q=8380417");

    // multiplies
    load(1, 0, KEM_B);
    run(PMUL, 0, 0, 1, 4, 0, 100, "PMUL q=3329");
    unload(4, KEM_PMUL, "PMUL q=3329");
    load(4, 1, DSA_A);
    load(6, 1, DSA_B);
    run(PMUL, 1, 6, 4, 3, 0, 100, "PMUL q=8380417");
    unload(3, DSA_PMUL, "PMUL q=8380417");
    run(BMUL, 0, 0, 1, 7, 3, 220, "BMUL");
    unload(7, KEM_BMUL, "BMUL");
    random_ready = 1'b1;
    unload(7, KEM_BMUL, "UNLOAD with random ready");
    random_ready = 1'b0;

    // hashes
    simple(HASH_INIT, 0, 0, 0, "HASH_INIT");
    absorb(3, 1, SHORT_MESSAGE, "HASH_ABSORB abc");
    expect_register(STATUS, 32'd4, "STATUS in output phase");
    squeeze_check(2, SHORT_DIGEST, "SHAKE128 abc");
    simple(HASH_INIT, 0, 0, 1, "HASH_INIT SHAKE256");
    absorb(192, 0, LONG_MESSAGE, "HASH_ABSORB 192 bytes");
    absorb(8, 1, LONG_MESSAGE + 12, "HASH_ABSORB last 8 bytes");
    squeeze_check(20, LONG_DIGEST, "SHAKE256 200 bytes");
    simple(HASH_INIT, 0, 0, 0, "HASH_INIT empty");
    absorb(0, 1, 0, "HASH_ABSORB empty");
    squeeze_check(1, EMPTY_DIGEST, "SHAKE128 empty");

    // sampling
    simple(HASH_INIT, 0, 0, 0, "HASH_INIT seed");
    absorb(34, 1, KEM_SEED, "HASH_ABSORB seed");
    simple(SAMPLE, 0, 5, 0, "SAMPLE q=3329");
    unload(5, KEM_SAMPLE, "SampleNTT");
    simple(HASH_INIT, 0, 0, 0, "HASH_INIT seed");
    absorb(34, 1, DSA_SEED, "HASH_ABSORB seed");
    simple(SAMPLE, 1, 6, 0, "SAMPLE q=8380417");
    unload(6, DSA_SAMPLE, "RejNTTPoly");
    expect_register(STATUS, 32'd0, "STATUS after SAMPLE");
    simple(HASH_INIT, 0, 0, 0, "HASH_INIT after SAMPLE");
    absorb(3, 1, SHORT_MESSAGE, "HASH_ABSORB after SAMPLE");
    squeeze_check(2, SHORT_DIGEST, "SHAKE128 after SAMPLE");

    // once injections recover
    recover(32'h0000_0021, NTT, 0, 0, 4, 3, KEM_A_NTT, 32'h8132_0000, "residue butterfly 2 in NTT");
    recover(32'h0000_0502, NTT, 0, 0, 4, 3, KEM_A_NTT, 32'h8235_0100, "parity bank 5 in NTT");
    recover(32'h0000_0001, PMUL, 0, 1, 4, 0, KEM_PMUL, 32'h8150_0000, "residue butterfly 0 in PMUL");
    recover(32'h0000_0302, BMUL, 0, 1, 7, 3, KEM_BMUL, 32'h8263_0000, "parity bank 3 in BMUL");
    axi_write(ERR_LOG, 32'd0);
    axi_write(INJECT, 32'h0000_0302);
    recovered_before = recovered_pulses;
    unload(0, KEM_A, "parity bank 3 in UNLOAD");
    check(recovered_pulses == recovered_before + 1, "UNLOAD parity recovered once");
    expect_register(ERR_LOG, 32'h8223_0100, "UNLOAD parity ERR_LOG");
    axi_read(LAST_CYCLES, data);
    check(data == 32'(done_edge - accept_edge), $sformatf("LAST_CYCLES %0d", data));

    // an injection written late in an NTT hits an in-place layer
    axi_write(ERR_LOG, 32'd0);
    recovered_before = recovered_pulses;
    command(NTT, 1, 2, 0, 3, 6);
    repeat (330) step();
    axi_write(INJECT, 32'h0000_0011);
    wait_done(cycles, "NTT with a late injection");
    repeat (2) step();
    check(recovered_pulses == recovered_before + 1, "late injection recovered once");
    axi_read(ERR_LOG, data);
    check(data[31:16] == 16'h8131 && data[15:8] == 8'd7, $sformatf("late injection ERR_LOG %08x", data));
    unload(3, DSA_A_NTT, "NTT q=8380417 with a late injection");

    // mask_recovered
    recover_masked(1'b1, "residue in PMUL, mask_recovered set");
    recover_masked(1'b0, "residue in PMUL, mask_recovered clear");

    // every-access injections end the command, also with mask_recovered set
    axi_write(CTRL, 32'd2);
    axi_write(ERR_LOG, 32'd0);
    axi_write(INJECT, 32'h0000_0106);
    command(PMUL, 0, 0, 1, 4);
    wait_fatal(300, "parity every access in PMUL");
    expect_register(ERR_LOG, 32'hC251_0000, "PMUL fatal ERR_LOG");
    expect_register(STATUS, 32'd6, "STATUS fatal in output phase");
    expect_closed("PMUL fatal");
    reset_core();
    check(mc_error_fatal === 1'b0 && host_in_ready === 1'b1, "reset clears the fatal state");
    expect_register(CTRL, 32'd0, "rst_n clears mask_recovered");

    axi_write(INJECT, 32'h0000_0306);
    received.delete();
    stall_output = 1'b1;
    command(UNLOAD, 0, 0);
    wait_fatal(100, "parity every access in UNLOAD");
    repeat (10) step();
    check(host_out_valid === 1'b1 && host_out_data === poly_beat(KEM_A, 0), "beat offered before the fatal error stays");
    stall_output = 1'b0;
    repeat (10) step();
    check(received.size() == 1 && received[0] === poly_beat(KEM_A, 0),
          $sformatf("UNLOAD sent %0d beats around the fatal error", received.size()));
    expect_register(ERR_LOG, 32'hC223_0100, "UNLOAD fatal ERR_LOG");
    expect_closed("UNLOAD fatal");
    reset_core();

    axi_write(INJECT, 32'h0000_0035);
    command(INTT, 1, 2, 0, 3, 6);
    wait_fatal(300, "residue every access in INTT");
    expect_register(ERR_LOG, 32'hC143_0000, "INTT fatal ERR_LOG");
    reset_core();

    // illegal command and LOAD range
    command(NTT, 0, 0, 0, 1, 4);
    wait_fatal(20, "NTT q=3329 with src0 in the group of dst");
    expect_register(ERR_LOG, 32'hC330_0000, "illegal ERR_LOG");
    reset_core();

    simple(HASH_INIT, 0, 0, 0, "HASH_INIT before SAMPLE");
    absorb(34, 1, KEM_SEED, "HASH_ABSORB before SAMPLE");
    simple(SAMPLE, 0, 5, 0, "SAMPLE before HASH_ABSORB");
    command(HASH_ABSORB, 0, 0, 0, 0, 0, 0, 1, 3);
    wait_fatal(20, "HASH_ABSORB after SAMPLE");
    expect_register(ERR_LOG, 32'hC380_0000, "HASH_ABSORB after SAMPLE ERR_LOG");
    reset_core();

    command(LOAD, 0, 0, 0, 5);
    for (int k = 0; k < 4; k++) begin
      data = (k == 3) ? 32'd3329 : 32'd5;
      send({4{data}});
    end
    wait_fatal(20, "LOAD lane of 3329");
    expect_closed("LOAD range");
    expect_register(ERR_LOG, 32'hC410_0300, "LOAD range ERR_LOG");
    reset_core();

    // pause holds the next command beat
    axi_write(CTRL, 32'd1);
    repeat (4) step();
    host_in_valid = 1'b1;
    host_in_data = command_beat(HASH_INIT, 0, 0, 0, 0, 0, 0, 0, 0);
    repeat (10) begin
      check(!host_in_ready, "no command beat accepted while paused");
      step();
    end
    host_in_valid = 1'b0;
    expect_register(STATUS, 32'd8, "STATUS paused and idle");
    axi_write(CTRL, 32'd0);
    simple(HASH_INIT, 0, 0, 0, "HASH_INIT after pause");

    // the next command beat is taken in the mc_done cycle
    fork
      simple(HASH_INIT, 0, 0, 0, "first HASH_INIT");
      begin
        step();
        host_in_valid = 1'b1;
        host_in_data = command_beat(HASH_INIT, 0, 0, 0, 0, 0, 0, 0, 0);
      end
    join
    check(host_in_ready === 1'b1, "command beat accepted in the mc_done cycle");
    step();
    host_in_valid = 1'b0;
    repeat (8) step();

    // reset during a LOAD abandons it
    command(LOAD, 0, 0, 0, 5);
    for (int k = 0; k < 10; k++) begin
      send(poly_beat(KEM_B, k));
    end
    step();
    rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    repeat (4) begin
      step();
      check(!host_in_ready && !host_out_valid && !mc_done, "outputs low in reset");
    end
    step();
    check(host_in_ready === 1'b1, "host_in_ready high in the first cycle after release");
    load(5, 0, KEM_B);
    unload(5, KEM_B, "LOAD after a reset in LOAD");

    // slots survive resets
    unload(0, KEM_A, "slot 0 after resets");
    unload(2, DSA_A, "slot 2 after resets");
    expect_register(RECOVERED_COUNT, 32'd0, "RECOVERED_COUNT after reset");

    $display("butterfly path: at most %0d cycles from bank read to bank write over %0d items, limit %0d",
             path_worst, items_total, BUTTERFLY_LIMIT);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
