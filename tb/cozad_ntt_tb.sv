module cozad_ntt_tb;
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
  localparam logic [11:0] DONE_COUNT = 12'h018;
  localparam logic [11:0] RECOVERED_COUNT = 12'h01C;
  localparam logic [11:0] LAST_CYCLES = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h435A4E02;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0003;
  localparam logic [31:0] MASK_RECOVERED = 32'h0000_0002;
  localparam logic [31:0] INJECT_FIELDS = 32'h0000_0737;
  localparam logic [31:0] ERR_LOG_FIELDS = 32'hCFFF_FF00;
  localparam logic [31:0] ERR_LOG_NO_UNIT = 32'hCFF0_FF00;
  // responses as the bench sees them, with a code for an access dropped by an axi reset
  localparam logic [2:0] OKAY = 3'b000;
  localparam logic [2:0] SLVERR = 3'b010;
  localparam logic [2:0] DROPPED = 3'b100;

  localparam int KEM_Q = 3329;
  localparam int DSA_Q = 8380417;

  // fixed entries of the case files
  localparam int KEM_A = 0;
  localparam int KEM_A_NTT = 1;
  localparam int KEM_B = 2;
  localparam int KEM_PMUL = 3;
  localparam int KEM_BMUL = 4;
  localparam int DSA_A = 5;
  localparam int DSA_A_NTT = 6;
  localparam int DSA_B = 7;
  localparam int DSA_PMUL = 8;
  localparam int KEM_A_INTT = 9;
  localparam int DSA_A_INTT = 10;
  localparam int KEM_SAMPLE = 11;
  localparam int DSA_SAMPLE = 12;
  localparam int BEAT_ABC = 0;
  localparam int BEAT_ABC_SHAKE128 = 1;
  localparam int BEAT_ABC_SHAKE256 = 3;
  localparam int BEAT_KEM_SEED = 5;
  localparam int BEAT_DSA_SEED = 8;

  localparam int POLY_LIMIT = 160;
  localparam int BEAT_LIMIT = 4096;
  localparam int SCRIPT_LIMIT = 2048;

  // limits of the cycle-count table
  localparam int NTT_LIMIT = 376;
  localparam int PMUL_LIMIT = 100;
  localparam int BMUL_LIMIT = 220;
  localparam int STREAM_FILL = 16;
  localparam int STREAM_LIMIT = 64 + STREAM_FILL;
  localparam int PERMUTATION_CYCLES = 26;

  localparam longint WATCHDOG_CYCLES = 400000;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic axi_clk_en = 0;
  logic s_axi_aresetn = 0;
  logic host_in_valid = 0;
  logic host_in_ready;
  logic [127:0] host_in_data = '0;
  logic host_out_valid;
  logic host_out_ready = 0;
  logic [127:0] host_out_data;
  logic mc_done;
  logic mc_error_recovered;
  logic mc_error_fatal;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [295:0] l2_in = '0;
  logic [295:0] l2_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cozad_ntt dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk_en(axi_clk_en),
    .s_axi_aresetn(s_axi_aresetn),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready),
    .host_in_data(host_in_data),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .host_out_data(host_out_data),
    .mc_done(mc_done),
    .mc_error_recovered(mc_error_recovered),
    .mc_error_fatal(mc_error_fatal),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .l2_in(l2_in),
    .l2_out(l2_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // loop bounds are variables, since the simulator unrolls loops with constant bounds and the bench then builds slowly
  int poly_beats = 64;
  int ready_modes = 3;
  int sweep_trials = 16;
  int inject_cases = 20;
  int core_reset_trials = 18;
  int axi_reset_trials = 16;
  int both_reset_trials = 12;

  // run settings
  string test_name = "";
  int seed = 0;
  real period = 0.8333;
  real skew = 0.08333;
  bit check_stream_limits = 0;
  bit trace = 0;

  // failure report
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 60) $display("%0.3f ns FAIL %s", $realtime, message);
  endtask

  // edge bookkeeping
  longint edge_count = 0;
  longint axi_edge_count = 0;
  bit enable_sampled = 0;
  bit axi_edge_now = 0;
  bit axi_parity = 0;

  always @(posedge clk) begin
    axi_edge_now = enable_sampled;
    enable_sampled = axi_clk_en;
    edge_count++;
    if (axi_edge_now) begin
      axi_edge_count++;
      axi_parity = 1'(edge_count % 2);
    end
  end

  // axi_clk_en toggles every cycle, so axi_clk edges keep one parity
  function automatic longint first_axi_edge(input longint from_edge);
    return 1'(from_edge % 2) == axi_parity ? from_edge : from_edge + 1;
  endfunction

  always @(posedge clk) begin
    #(2 * skew);
    axi_clk_en = ~axi_clk_en;
  end

  task automatic step();
    @(posedge clk);
    #(skew);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic axi_sync();
    do step(); while (!axi_edge_now);
  endtask

  // vectors
  logic [22:0] poly_mem [POLY_LIMIT * 256];
  logic [127:0] beat_mem [BEAT_LIMIT];
  logic [143:0] script_mem [SCRIPT_LIMIT];

  function automatic logic [127:0] poly_beat(input int poly, input int k);
    logic [127:0] beat = '0;
    for (int i = 0; i < 4; i++) beat[32 * i +: 32] = {9'b0, poly_mem[poly * 256 + 4 * k + i]};
    return beat;
  endfunction

  function automatic logic [127:0] command(input int opcode, input int modulus, input int src0, input int src1,
                                           input int dst, input int aux);
    logic [127:0] beat = '0;
    beat[3:0] = opcode[3:0];
    beat[4] = modulus[0];
    beat[10:8] = src0[2:0];
    beat[14:12] = src1[2:0];
    beat[18:16] = dst[2:0];
    beat[22:20] = aux[2:0];
    return beat;
  endfunction

  function automatic logic [127:0] hash_command(input int opcode, input bit shake256, input bit last,
                                                input int count);
    logic [127:0] beat = '0;
    beat[3:0] = opcode[3:0];
    beat[24] = shake256;
    beat[25] = last;
    beat[47:32] = count[15:0];
    return beat;
  endfunction

  // host input driver
  logic [127:0] in_queue[$];
  bit in_taken = 0;
  bit in_gaps = 0;
  bit in_decoy = 0;

  always @(posedge clk) begin
    #(2 * skew);
    if (in_taken) begin
      if (in_queue.size() > 0) void'(in_queue.pop_front());
      in_taken = 0;
    end
    if (in_decoy) begin
      host_in_valid = 1;
      host_in_data = {$urandom, $urandom, $urandom, $urandom};
    end else if (in_queue.size() > 0 && !(in_gaps && $urandom_range(2) == 0)) begin
      host_in_valid = 1;
      host_in_data = in_queue[0];
    end else begin
      host_in_valid = 0;
      host_in_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // host output ready: 0 high, 1 toggling, 2 random, 3 low
  int out_mode = 0;

  always @(posedge clk) begin
    #(2 * skew);
    case (out_mode)
      0: host_out_ready = 1;
      1: host_out_ready = ~host_out_ready;
      2: host_out_ready = 1'($urandom_range(1));
      default: host_out_ready = 0;
    endcase
  end

  // through bus
  always @(posedge clk) begin
    #(2 * skew);
    l2_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 8'($urandom)};
  end

  // axi master
  logic m_awvalid = 0;
  logic [11:0] m_awaddr = '0;
  logic m_wvalid = 0;
  logic [31:0] m_wdata = '0;
  logic [3:0] m_wstrb = '0;
  logic m_bready = 0;
  logic m_arvalid = 0;
  logic [11:0] m_araddr = '0;
  logic m_rready = 0;
  bit m_reset = 1;

  // ready of the master: 0 high, 1 toggling, 2 random, 3 low
  int axi_ready_mode = 0;
  bit hold_bready = 0;

  always @(posedge clk) begin
    #(2 * skew);
    if (axi_edge_now) begin
      case (axi_ready_mode)
        0: begin
          m_bready = 1;
          m_rready = 1;
        end
        1: begin
          m_bready = ~m_bready;
          m_rready = ~m_rready;
        end
        2: begin
          m_bready = 1'($urandom_range(1));
          m_rready = 1'($urandom_range(1));
        end
        default: begin
          m_bready = 0;
          m_rready = 0;
        end
      endcase
      if (hold_bready) m_bready = 0;
    end
  end

  // inputs in the clk cycle that follows an axi_clk edge: 0 as driven, 1 random, 2 phantom access, 3 idle
  int axi_noise = 0;
  bit noise_on = 0;
  logic n_awvalid = 0;
  logic [11:0] n_awaddr = '0;
  logic n_wvalid = 0;
  logic [31:0] n_wdata = '0;
  logic [3:0] n_wstrb = '0;
  logic n_bready = 0;
  logic n_arvalid = 0;
  logic [11:0] n_araddr = '0;
  logic n_rready = 0;
  logic [11:0] phantom_address = CTRL;
  logic [31:0] phantom_data = 32'h1;

  always @(posedge clk) begin
    #(2 * skew);
    noise_on = axi_noise != 0 && axi_edge_now;
    n_awaddr = 12'($urandom);
    n_wdata = $urandom;
    n_wstrb = 4'($urandom);
    n_araddr = 12'($urandom);
    case (axi_noise)
      2: begin
        {n_awvalid, n_wvalid, n_arvalid, n_bready, n_rready} = '1;
        n_awaddr = phantom_address;
        n_araddr = phantom_address;
        n_wdata = phantom_data;
        n_wstrb = 4'hF;
      end
      3: {n_awvalid, n_wvalid, n_arvalid, n_bready, n_rready} = '0;
      default: {n_awvalid, n_wvalid, n_arvalid, n_bready, n_rready} = 5'($urandom);
    endcase
  end

  assign s_axi_awvalid = m_reset ? 1'b0 : noise_on ? n_awvalid : m_awvalid;
  assign s_axi_awaddr = noise_on ? n_awaddr : m_awaddr;
  assign s_axi_wvalid = m_reset ? 1'b0 : noise_on ? n_wvalid : m_wvalid;
  assign s_axi_wdata = noise_on ? n_wdata : m_wdata;
  assign s_axi_wstrb = noise_on ? n_wstrb : m_wstrb;
  assign s_axi_bready = m_reset ? 1'b0 : noise_on ? n_bready : m_bready;
  assign s_axi_arvalid = m_reset ? 1'b0 : noise_on ? n_arvalid : m_arvalid;
  assign s_axi_araddr = noise_on ? n_araddr : m_araddr;
  assign s_axi_rready = m_reset ? 1'b0 : noise_on ? n_rready : m_rready;

  // reset bookkeeping, edge counts at the pin changes
  longint core_fall = 0;
  longint core_rise = -1;
  longint axi_fall = 0;
  longint axi_rise = -1;
  bit core_flushed = 0;
  bit core_judge = 0;
  bit axi_judge = 0;

  function automatic bit core_in_reset(input longint after_edge);
    return core_fall >= 0 && after_edge >= core_fall + 5 && (core_rise < 0 || after_edge < core_rise + 5);
  endfunction

  // the axi ready outputs fall at the first axi_clk edge after the 3rd clk edge of the fall and rise at the first
  // axi_clk edge after release, so they are low at the axi_clk edges in between
  function automatic bit axi_ready_barred(input longint at_edge);
    return core_fall >= 0 && at_edge > first_axi_edge(core_fall + 4)
           && (core_rise < 0 || at_edge <= first_axi_edge(core_rise + 6));
  endfunction

  function automatic bit axi_in_reset(input longint after_axi_edge);
    return axi_fall >= 0 && after_axi_edge >= axi_fall + 2 && (axi_rise < 0 || after_axi_edge < axi_rise + 2);
  endfunction

  // scoreboard state
  bit running = 0;
  logic [127:0] run_beat = '0;
  int run_op = 0;
  longint run_start = 0;
  int data_left = 0;
  int out_left = 0;
  int run_errors = 0;
  int squeeze_bound = 0;
  bit fatal_seen = 0;
  longint fatal_edge = -1;
  longint recovered_edge = -1;
  int beats_held_at_fatal = 0;
  int beats_after_fatal = 0;
  int done_total = 0;
  int recovered_total = 0;
  // recoveries that mask_recovered kept off mc_error_recovered, as the mask run judges them, and the errors that
  // the run has injected into the next command, which that command counts as its own so its cycle limit is waived
  int hidden_total = 0;
  int errors_due = 0;
  int commands_accepted = 0;
  int beats_accepted = 0;
  int beats_out = 0;
  longint last_command_edge = -1;
  longint first_command_edge = -1;
  longint last_done_edge = -1;
  longint last_done_cycles = 0;
  int last_done_errors = 0;
  int last_done_op = 0;
  logic [127:0] out_expect[$];
  int ntt_max = 0;
  int ntt_timed = 0;
  bit done_phase_seen [2] = '{0, 0};
  bit recovered_phase_seen [2] = '{0, 0};
  bit fatal_phase_seen [2] = '{0, 0};
  bit log_commands = 0;
  longint command_log[$];
  longint done_log[$];
  bit log_beats = 0;
  longint offer_log[$];
  longint transfer_log[$];

  // hash position for the squeeze limit
  int hash_rate = 168;
  longint hash_position = 0;
  bit hash_first_squeeze = 0;

  // host output stability
  bit out_stalled = 0;
  logic [127:0] out_stalled_data = '0;

  // axi monitor state
  bit hs_aw = 0;
  bit hs_w = 0;
  bit hs_ar = 0;
  longint aw_edge = -1;
  longint w_edge = -1;
  longint ar_edge = -1;
  longint r_edge = -1;
  longint aw_axi_edge = -1;
  longint w_axi_edge = -1;
  longint ar_axi_edge = -1;
  logic [1:0] b_queue[$];
  longint b_offer_queue[$];
  longint b_offer_edge = -1;
  bit b_offered = 0;
  logic [33:0] r_queue[$];
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_stalled = 0;
  logic [1:0] b_stalled_resp = '0;
  bit r_stalled = 0;
  logic [33:0] r_stalled_value = '0;
  logic [40:0] axi_out_previous = '0;
  bit axi_out_known = 0;
  logic [295:0] l2_history [3];
  int l2_known = 0;

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
            s_axi_rdata};
  endfunction

  // command accepted
  task automatic start_command(input logic [127:0] beat, input longint at_edge);
    int count = int'(beat[47:32]);
    running = 1;
    run_beat = beat;
    run_op = int'(beat[3:0]);
    run_start = at_edge;
    run_errors = errors_due;
    errors_due = 0;
    data_left = run_op == LOAD ? 64 : run_op == HASH_ABSORB ? (count + 15) / 16 : 0;
    out_left = run_op == UNLOAD ? 64 : run_op == HASH_SQUEEZE ? count : 0;
    if (trace) $display("%0.3f ns edge %0d command %h", $realtime, at_edge, beat);
    commands_accepted++;
    last_command_edge = at_edge;
    if (log_commands) command_log.push_back(at_edge);
    if (first_command_edge < 0) first_command_edge = at_edge;
    case (run_op)
      HASH_INIT: hash_rate = beat[24] ? 136 : 168;
      HASH_ABSORB: if (beat[25]) begin
        hash_position = 0;
        hash_first_squeeze = 1;
      end
      HASH_SQUEEZE: begin
        // the first squeeze may wait for the last data block and the padded block
        longint bytes = 16 * count;
        longint first = hash_position / hash_rate;
        longint last = (hash_position + bytes - 1) / hash_rate;
        int permutations = int'(last - first + 1);
        if (hash_first_squeeze) permutations++;
        else if (hash_position % hash_rate != 0) permutations--;
        squeeze_bound = count + (count == 0 ? 0 : PERMUTATION_CYCLES * permutations) + STREAM_FILL;
        hash_position += bytes;
        if (count > 0) hash_first_squeeze = 0;
      end
      default: ;
    endcase
  endtask

  // command completed
  task automatic finish_command(input longint at_edge, input bit phase);
    longint cycles = at_edge - run_start;
    done_phase_seen[phase] = 1;
    if (trace) $display("%0.3f ns edge %0d done opcode %0d after %0d cycles", $realtime, at_edge, run_op, cycles);
    if (!running) begin
      fail("mc_done with no command running");
      return;
    end
    if (data_left != 0) fail($sformatf("mc_done of opcode %0d with %0d data beats not taken", run_op, data_left));
    if (out_left != 0) fail($sformatf("mc_done of opcode %0d with %0d result beats not sent", run_op, out_left));
    if (run_errors == 0) begin
      case (run_op)
        NTT, INTT: begin
          ntt_timed++;
          if (cycles > ntt_max) ntt_max = int'(cycles);
          if (cycles > NTT_LIMIT) fail($sformatf("opcode %0d took %0d cycles, limit %0d", run_op, cycles, NTT_LIMIT));
        end
        PMUL: if (cycles > PMUL_LIMIT) fail($sformatf("PMUL took %0d cycles, limit %0d", cycles, PMUL_LIMIT));
        BMUL: if (cycles > BMUL_LIMIT) fail($sformatf("BMUL took %0d cycles, limit %0d", cycles, BMUL_LIMIT));
        LOAD, UNLOAD: if (check_stream_limits && cycles > STREAM_LIMIT)
          fail($sformatf("opcode %0d took %0d cycles, limit %0d", run_op, cycles, STREAM_LIMIT));
        HASH_SQUEEZE: if (check_stream_limits && cycles > squeeze_bound)
          fail($sformatf("HASH_SQUEEZE of %0d beats took %0d cycles, limit %0d", run_beat[47:32], cycles,
                         squeeze_bound));
        default: ;
      endcase
    end
    running = 0;
    done_total++;
    last_done_edge = at_edge;
    if (log_commands) done_log.push_back(at_edge);
    last_done_cycles = cycles;
    last_done_errors = run_errors;
    last_done_op = run_op;
  endtask

  // monitor, sampling in the middle of each clk cycle
  longint next_edge = 0;
  bit next_is_axi = 0;
  bit in_reset = 0;
  logic [127:0] expected_beat = '0;

  always @(negedge clk) begin
    next_edge = edge_count + 1;
    next_is_axi = enable_sampled;
    in_reset = core_in_reset(edge_count);

    // core reset window
    if (core_fall >= 0 && edge_count >= core_fall + 5) begin
      core_judge = 1;
      if (!core_flushed) begin
        core_flushed = 1;
        running = 0;
        data_left = 0;
        out_left = 0;
        fatal_seen = 0;
        done_total = 0;
        recovered_total = 0;
        hidden_total = 0;
        errors_due = 0;
        last_done_cycles = 0;
        out_expect.delete();
        out_stalled = 0;
        hash_rate = 168;
      end
    end
    if (core_judge && in_reset) begin
      if (host_in_ready || host_out_valid || mc_done || mc_error_recovered || mc_error_fatal)
        fail($sformatf("clk domain in reset but ready %b valid %b done %b recovered %b fatal %b", host_in_ready,
                       host_out_valid, mc_done, mc_error_recovered, mc_error_fatal));
    end
    if (core_rise >= 0 && edge_count == core_rise + 5 && !host_in_ready)
      fail("host_in_ready low in the first cycle after release");

    // completion and error lines
    if (core_judge && !in_reset) begin
      if (trace && (mc_error_recovered || mc_error_fatal && !fatal_seen))
        $display("%0.3f ns edge %0d recovered %b fatal %b", $realtime, next_edge, mc_error_recovered, mc_error_fatal);
      if (mc_error_fatal) begin
        if (!fatal_seen) begin
          fatal_seen = 1;
          fatal_edge = next_edge;
          fatal_phase_seen[next_is_axi] = 1;
          if (out_stalled) beats_held_at_fatal++;
        end
        if (mc_done) fail("mc_done while mc_error_fatal is high");
        if (mc_error_recovered) fail("mc_error_recovered while mc_error_fatal is high");
        if (host_in_valid && host_in_ready) fail("host_in beat accepted while mc_error_fatal is high");
      end else if (fatal_seen) begin
        fail("mc_error_fatal fell without a reset");
        fatal_seen = 0;
      end
      if (mc_error_recovered) begin
        recovered_total++;
        recovered_edge = next_edge;
        recovered_phase_seen[next_is_axi] = 1;
        if (running) run_errors++;
      end
      if (mc_done && !mc_error_fatal) finish_command(next_edge, next_is_axi);

      // host input
      if (host_in_valid && host_in_ready && !mc_error_fatal) begin
        beats_accepted++;
        if (running && data_left > 0) data_left--;
        else if (running) fail($sformatf("beat %h accepted while opcode %0d runs", host_in_data, run_op));
        else start_command(host_in_data, next_edge);
      end

      // host output, where a beat offered before an uncorrectable error stays offered until it is taken
      if (out_stalled) begin
        if (!host_out_valid) fail("host_out_valid fell before the transfer");
        else if (host_out_data != out_stalled_data) fail("host_out_data changed before the transfer");
      end else if (host_out_valid && mc_error_fatal) begin
        fail("host_out beat offered while mc_error_fatal is high");
      end
      if (log_beats && host_out_valid && !out_stalled) offer_log.push_back(next_edge);
      if (log_beats && host_out_valid && host_out_ready) transfer_log.push_back(next_edge);
      out_stalled = host_out_valid && !host_out_ready;
      out_stalled_data = host_out_data;
      if (host_out_valid && host_out_ready) begin
        beats_out++;
        if (mc_error_fatal) beats_after_fatal++;
        if (!running || out_left == 0) fail($sformatf("result beat %h with no result due", host_out_data));
        else out_left--;
        if (out_expect.size() == 0) fail($sformatf("result beat %h not expected", host_out_data));
        else begin
          expected_beat = out_expect.pop_front();
          if (host_out_data !== expected_beat)
            fail($sformatf("result beat %h, expected %h", host_out_data, expected_beat));
        end
      end
    end
    if (host_in_valid && host_in_ready) in_taken = 1;

    // axi domain reset window
    if (axi_fall >= 0 && axi_edge_count >= axi_fall + 2 && !axi_judge) axi_judge = 1;
    if (axi_judge && axi_in_reset(axi_edge_count)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("axi slave in reset but a ready or valid output is high");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_queue.delete();
      b_offer_queue.delete();
      r_queue.delete();
      b_stalled = 0;
      r_stalled = 0;
    end

    // axi outputs change only after an axi_clk edge
    if (axi_judge && axi_out_known && !axi_edge_now && axi_outputs() != axi_out_previous)
      fail($sformatf("axi output changed after a clk edge without axi_clk: %h to %h", axi_out_previous,
                     axi_outputs()));
    if (trace && {s_axi_awready, s_axi_wready, s_axi_arready} != axi_out_previous[40:38])
      $display("%0.3f ns after edge %0d axi readies %b%b%b", $realtime, edge_count, s_axi_awready, s_axi_wready,
               s_axi_arready);
    axi_out_previous = axi_outputs();
    axi_out_known = axi_judge;

    // first edge that sees each write response
    if (s_axi_bvalid && !b_offered) b_offer_edge = next_edge;
    b_offered = s_axi_bvalid && !(next_is_axi && s_axi_bready);

    // axi transfers at the coming axi_clk edge
    if (next_is_axi) begin
      hs_aw = s_axi_awvalid && s_axi_awready;
      hs_w = s_axi_wvalid && s_axi_wready;
      hs_ar = s_axi_arvalid && s_axi_arready;
      if (axi_judge && !axi_in_reset(axi_edge_count)) begin
        if (axi_ready_barred(next_edge) && (s_axi_awready || s_axi_wready || s_axi_arready))
          fail($sformatf("axi ready high at edge %0d, rst_n fell after edge %0d and rose after edge %0d", next_edge,
                         core_fall, core_rise));
        if (b_stalled && (!s_axi_bvalid || s_axi_bresp != b_stalled_resp)) fail("write response withdrawn");
        if (r_stalled && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_stalled_value))
          fail("read response withdrawn or changed");
        b_stalled = s_axi_bvalid && !s_axi_bready;
        b_stalled_resp = s_axi_bresp;
        r_stalled = s_axi_rvalid && !s_axi_rready;
        r_stalled_value = {s_axi_rresp, s_axi_rdata};
        if (trace && (hs_aw || hs_w || hs_ar))
          $display("%0.3f ns edge %0d axi aw %b %h w %b %h %h ar %b %h", $realtime, next_edge, hs_aw, s_axi_awaddr,
                   hs_w, s_axi_wdata, s_axi_wstrb, hs_ar, s_axi_araddr);
        if (trace && (s_axi_bvalid && s_axi_bready || s_axi_rvalid && s_axi_rready))
          $display("%0.3f ns edge %0d axi b %b %b r %b %b %h", $realtime, next_edge, s_axi_bvalid && s_axi_bready,
                   s_axi_bresp, s_axi_rvalid && s_axi_rready, s_axi_rresp, s_axi_rdata);
        if (s_axi_bvalid && s_axi_bready) begin
          if ((aw_count < w_count ? aw_count : w_count) <= b_count) fail("write response with no write pending");
          b_count++;
          b_queue.push_back(s_axi_bresp);
          b_offer_queue.push_back(b_offer_edge);
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (ar_count <= r_count) fail("read response with no read pending");
          r_count++;
          r_edge = next_edge;
          r_queue.push_back({s_axi_rresp, s_axi_rdata});
        end
        if (hs_aw) begin
          aw_count++;
          aw_edge = next_edge;
          aw_axi_edge = axi_edge_count + 1;
        end
        if (hs_w) begin
          w_count++;
          w_edge = next_edge;
          w_axi_edge = axi_edge_count + 1;
        end
        if (hs_ar) begin
          ar_count++;
          ar_edge = next_edge;
          ar_axi_edge = axi_edge_count + 1;
        end
      end
    end

    // through bus, two clk cycles
    if (l2_known >= 2 && l2_out !== l2_history[1])
      fail($sformatf("l2_out %h, expected %h", l2_out[63:0], l2_history[1][63:0]));
    l2_history[1] = l2_history[0];
    l2_history[0] = l2_in;
    if (l2_known < 2 && core_judge) l2_known++;
  end

  // axi master, one agent for writes and one for reads, each taking requests at its axi_clk edges
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [7:0] aw_delay;
    logic [7:0] w_delay;
  } write_request_t;

  write_request_t write_requests[$];
  logic [11:0] read_requests[$];
  int writes_issued = 0;
  int writes_done = 0;
  int reads_issued = 0;
  int reads_done = 0;
  logic [2:0] write_response = '0;
  longint write_offer_edge = -1;
  logic [2:0] read_response = '0;
  logic [31:0] read_data = '0;

  // agents act after the tests in each cycle, so that a request made after an axi_clk edge starts at once
  task automatic agent_sync();
    do begin
      @(posedge clk);
      #(1.5 * skew);
    end while (!axi_edge_now);
  endtask

  initial begin
    write_request_t request;
    int guard;
    forever begin
      agent_sync();

      // requests waiting when the master is reset are dropped
      while (m_reset && write_requests.size() > 0) begin
        void'(write_requests.pop_front());
        write_response = DROPPED;
        writes_done++;
      end
      if (write_requests.size() > 0) begin
        request = write_requests.pop_front();
        write_response = DROPPED;
        guard = 0;
        fork
          begin
            repeat (int'(request.aw_delay)) if (!m_reset) agent_sync();
            if (!m_reset) begin
              m_awaddr = request.address;
              m_awvalid = 1;
              do agent_sync(); while (!hs_aw && !m_reset);
            end
            m_awvalid = 0;
            m_awaddr = 12'($urandom);
          end
          begin
            repeat (int'(request.w_delay)) if (!m_reset) agent_sync();
            if (!m_reset) begin
              m_wdata = request.data;
              m_wstrb = request.strobe;
              m_wvalid = 1;
              do agent_sync(); while (!hs_w && !m_reset);
            end
            m_wvalid = 0;
            m_wdata = $urandom;
          end
        join
        while (b_queue.size() == 0 && !m_reset && guard < 2000) begin
          agent_sync();
          guard++;
        end
        if (!m_reset && b_queue.size() == 0) fail($sformatf("no write response for address %h", request.address));
        if (!m_reset && b_queue.size() > 0) begin
          write_response = {1'b0, b_queue.pop_front()};
          write_offer_edge = b_offer_queue.pop_front();
        end
        writes_done++;
      end
    end
  end

  initial begin
    logic [11:0] address;
    logic [33:0] value;
    int guard;
    forever begin
      agent_sync();
      while (m_reset && read_requests.size() > 0) begin
        void'(read_requests.pop_front());
        read_response = DROPPED;
        read_data = '0;
        reads_done++;
      end
      if (read_requests.size() > 0) begin
        address = read_requests.pop_front();
        read_response = DROPPED;
        read_data = '0;
        guard = 0;
        m_araddr = address;
        m_arvalid = 1;
        do agent_sync(); while (!hs_ar && !m_reset);
        m_arvalid = 0;
        m_araddr = 12'($urandom);
        while (r_queue.size() == 0 && !m_reset && guard < 2000) begin
          agent_sync();
          guard++;
        end
        if (!m_reset && r_queue.size() == 0) fail($sformatf("no read response for address %h", address));
        if (!m_reset && r_queue.size() > 0) begin
          value = r_queue.pop_front();
          read_response = {1'b0, value[33:32]};
          read_data = value[31:0];
        end
        reads_done++;
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [2:0] response, input int aw_delay, input int w_delay);
    int ticket = writes_issued;
    writes_issued++;
    write_requests.push_back({address, data, strobe, 8'(aw_delay), 8'(w_delay)});
    wait (writes_done > ticket);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [2:0] response);
    int ticket = reads_issued;
    reads_issued++;
    read_requests.push_back(address);
    wait (reads_done > ticket);
    response = read_response;
    data = read_data;
  endtask

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address & 12'hFFC)
      CTRL: return CTRL_FIELDS;
      STATUS: return 32'h0000_000F;
      EVENTS: return 32'h0000_0007;
      ERR_LOG: return ERR_LOG_FIELDS;
      INJECT: return INJECT_FIELDS;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [2:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h answered %b", address, response));
    else if ((data & ~field_mask(address)) != 0)
      fail($sformatf("register %h reads %h, with bits set outside its fields", address, data));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [2:0] expected);
    logic [2:0] response;
    axi_write(address, data, strobe, response, 0, 0);
    if (response !== expected) fail($sformatf("write of %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    read_reg(DONE_COUNT, data);
    if (data != 32'(done_total)) fail($sformatf("DONE_COUNT %0d, mc_done pulsed %0d times", data, done_total));
    read_reg(RECOVERED_COUNT, data);
    if (data != 32'(recovered_total + hidden_total))
      fail($sformatf("RECOVERED_COUNT %0d, mc_error_recovered pulsed %0d times and %0d recoveries were masked", data,
                     recovered_total, hidden_total));
    read_reg(LAST_CYCLES, data);
    if (data != 32'(last_done_cycles))
      fail($sformatf("LAST_CYCLES %0d, the last command took %0d cycles", data, last_done_cycles));
  endtask

  function automatic logic [31:0] error_log(input int cause, input int opcode, input int unit, input int pass,
                                            input bit fatal);
    return {1'b1, fatal, 2'b0, 4'(cause), 4'(opcode), 4'(unit), 8'(pass), 8'b0};
  endfunction

  // host helpers
  task automatic push_load(input int slot, input int poly, input int modulus);
    in_queue.push_back(command(LOAD, modulus, 0, 0, slot, 0));
    for (int k = 0; k < poly_beats; k++) in_queue.push_back(poly_beat(poly, k));
  endtask

  task automatic push_unload(input int slot, input int poly);
    for (int k = 0; k < poly_beats; k++) out_expect.push_back(poly_beat(poly, k));
    in_queue.push_back(command(UNLOAD, 0, slot, 0, 0, 0));
  endtask

  task automatic push_message(input int first_beat, input int count, input bit last);
    in_queue.push_back(hash_command(HASH_ABSORB, 0, last, count));
    for (int k = 0; k < (count + 15) / 16; k++) in_queue.push_back(beat_mem[first_beat + k]);
  endtask

  task automatic push_squeeze(input int first_beat, input int count);
    for (int k = 0; k < count; k++) out_expect.push_back(beat_mem[first_beat + k]);
    in_queue.push_back(hash_command(HASH_SQUEEZE, 0, 0, count));
  endtask

  task automatic wait_idle(input int limit);
    int guard = 0;
    while ((in_queue.size() > 0 || running || out_expect.size() > 0) && !fatal_seen && guard < limit) begin
      step();
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("unit not idle after %0d cycles: %0d beats to send, opcode %0d running, %0d results due",
                     limit, in_queue.size(), running ? run_op : 0, out_expect.size()));
  endtask

  task automatic wait_for_op(input int opcode, input int limit);
    int guard = 0;
    while (!(running && run_op == opcode) && guard < limit) begin
      step();
      guard++;
    end
    if (guard >= limit) fail($sformatf("opcode %0d did not start", opcode));
  endtask

  task automatic wait_fatal(input int limit);
    int guard = 0;
    while (!fatal_seen && guard < limit) begin
      step();
      guard++;
    end
  endtask

  // present the next command so that it is accepted at an edge of the chosen axi_clk phase
  task automatic align_phase(input bit axi_phase);
    axi_sync();
    if (axi_phase == 0) step();
  endtask

  task automatic play(input string name);
    int lines = 0;
    for (int i = 0; i < SCRIPT_LIMIT; i++) script_mem[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, script_mem);
    for (int i = 0; i < SCRIPT_LIMIT && script_mem[i] != '0; i++) begin
      int operand = int'(script_mem[i][143:128]);
      logic [127:0] beat = script_mem[i][127:0];
      int count = int'(beat[47:32]);
      lines++;
      case (int'(beat[3:0]))
        LOAD: begin
          in_queue.push_back(beat);
          for (int k = 0; k < poly_beats; k++) in_queue.push_back(poly_beat(operand, k));
        end
        UNLOAD: begin
          for (int k = 0; k < poly_beats; k++) out_expect.push_back(poly_beat(operand, k));
          in_queue.push_back(beat);
        end
        HASH_ABSORB: begin
          in_queue.push_back(beat);
          for (int k = 0; k < (count + 15) / 16; k++) in_queue.push_back(beat_mem[operand + k]);
        end
        HASH_SQUEEZE: begin
          for (int k = 0; k < count; k++) out_expect.push_back(beat_mem[operand + k]);
          in_queue.push_back(beat);
        end
        default: in_queue.push_back(beat);
      endcase
    end
    if (lines == 0) fail({"no cases in tests/cases/", name, ".hex"});
    wait_idle(200000);
    if (fatal_seen) fail({"uncorrectable error while playing ", name});
  endtask

  // resets
  real reset_fraction = 0.3;

  task automatic pick_fraction();
    real choices [8] = '{0.25, 0.3, 0.35, 0.4, 0.6, 0.7, 0.8, 0.9};
    reset_fraction = choices[$urandom_range(7)];
  endtask

  // rst_n low for the given clk periods from the current fraction of a cycle, the follow-up offered before release
  localparam int FOLLOW_NONE = 0;
  localparam int FOLLOW_INIT = 1;
  localparam int FOLLOW_ABSORB = 2;
  int core_resets = 0;

  task automatic core_reset(input int cycles, input int follow);
    @(posedge clk);
    #(reset_fraction * period);
    rst_n = 0;
    core_rise = -1;
    core_fall = edge_count;
    core_flushed = 0;
    core_resets++;
    if (trace) $display("%0.3f ns rst_n falls after edge %0d", $realtime, core_fall);
    fork
      begin
        wait (edge_count >= core_fall + 6);
        #(skew);
        in_queue.delete();
        in_taken = 0;
        in_gaps = 0;
        if (follow == FOLLOW_INIT) in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
        if (follow == FOLLOW_ABSORB) begin
          in_queue.push_back(hash_command(HASH_ABSORB, 0, 1, 3));
          in_queue.push_back(beat_mem[BEAT_ABC]);
        end
      end
      begin
        repeat (cycles) @(posedge clk);
        #(reset_fraction * period);
        rst_n = 1;
        core_rise = edge_count;
        if (trace) $display("%0.3f ns rst_n rises after edge %0d", $realtime, core_rise);
      end
    join
    wait (edge_count >= core_rise + 5);
    #(skew);
  endtask

  // s_axi_aresetn low for the given clk periods, returning at the drive point after the release edge
  task automatic axi_reset(input int cycles);
    @(posedge clk);
    #(reset_fraction * period);
    s_axi_aresetn = 0;
    m_reset = 1;
    m_awvalid = 0;
    m_wvalid = 0;
    m_arvalid = 0;
    axi_rise = -1;
    axi_fall = axi_edge_count;
    if (trace) $display("%0.3f ns s_axi_aresetn falls after axi edge %0d", $realtime, axi_fall);
    repeat (cycles) @(posedge clk);
    #(reset_fraction * period);
    s_axi_aresetn = 1;
    axi_rise = axi_edge_count;
    if (trace) $display("%0.3f ns s_axi_aresetn rises after axi edge %0d", $realtime, axi_rise);
    while (axi_edge_count < axi_rise + 2) step();
    m_reset = 0;
  endtask

  task automatic check_reset_values(input bit hash_bit);
    check_reg(CTRL, 0, '1);
    check_reg(STATUS, hash_bit ? 32'h4 : 32'h0, '1);
    check_reg(ERR_LOG, 0, 32'hFFFF_FFFF);
    check_reg(INJECT, 0, '1);
    check_reg(RECOVERED_COUNT, 0, 32'hFFFF_FFFF);
  endtask

  // tests

  task automatic test_scripts(input string name);
    check_stream_limits = 1;
    play(name);
    check_counters();
  endtask

  task automatic test_workload();
    check_stream_limits = 1;
    play("workload");
    check_counters();
    if (first_command_edge < 0) fail("workload accepted no command");
    else $display("FIGURE cycles %0d", last_done_edge - first_command_edge);
  endtask

  task automatic test_ready();
    for (int mode = 0; mode < ready_modes; mode++) begin
      out_mode = mode;
      in_gaps = mode == 2;
      axi_ready_mode = mode;
      play("ready");
      check_counters();
    end

    // decoy beats while an UNLOAD waits for the core
    out_mode = 3;
    in_gaps = 0;
    push_load(3, KEM_B, 0);
    push_unload(3, KEM_B);
    wait_for_op(UNLOAD, 400);
    in_decoy = 1;
    idle(40);
    in_decoy = 0;
    out_mode = 1;
    wait_idle(2000);

    // the same beat offered, withdrawn and offered again
    in_gaps = 1;
    out_mode = 2;
    push_load(4, DSA_B, 1);
    push_unload(4, DSA_B);
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    push_message(BEAT_ABC, 3, 1);
    push_squeeze(BEAT_ABC_SHAKE128, 2);
    wait_idle(4000);
    in_gaps = 0;
    out_mode = 0;
    check_counters();

    fork squeeze_trials(); join
    check_counters();

    // pause set and cleared while a command beat is offered in every cycle
    axi_ready_mode = 0;
    for (int trial = 0; trial < 6; trial++)
      pause_trial(1'(trial % 2), trial / 2 == 1 ? 1 : 0, trial / 2 == 2 ? 2 : 0);
    if (!pause_phase_seen[0] || !pause_phase_seen[1])
      fail("pause writes did not meet commands accepted at both axi_clk phases");
    if (pause_tight_trials == 0) fail("no pause write was answered as the unit became free");
    check_counters();
  endtask

  // replays the message of the ready script that a HASH_SQUEEZE of the given beats reads out
  task automatic ready_message(input int squeeze_beats, output int output_beat);
    int init_line = -1;
    int squeeze_line = -1;
    output_beat = 0;
    for (int i = 0; i < SCRIPT_LIMIT; i++) script_mem[i] = '0;
    $readmemh("tests/cases/ready.hex", script_mem);
    for (int i = 0; i < SCRIPT_LIMIT && script_mem[i] != '0 && squeeze_line < 0; i++) begin
      if (int'(script_mem[i][3:0]) == HASH_INIT) init_line = i;
      if (int'(script_mem[i][3:0]) == HASH_SQUEEZE && int'(script_mem[i][47:32]) == squeeze_beats) squeeze_line = i;
    end
    if (init_line < 0 || squeeze_line < 0) begin
      fail($sformatf("no message with a squeeze of %0d beats in tests/cases/ready.hex", squeeze_beats));
      return;
    end

    for (int i = init_line; i < squeeze_line; i++) begin
      logic [127:0] beat = script_mem[i][127:0];
      int operand = int'(script_mem[i][143:128]);
      in_queue.push_back(beat);
      if (int'(beat[3:0]) == HASH_ABSORB)
        for (int k = 0; k < (int'(beat[47:32]) + 15) / 16; k++) in_queue.push_back(beat_mem[operand + k]);
    end
    output_beat = int'(script_mem[squeeze_line][143:128]);
  endtask

  task automatic check_offer(input int beat, input longint expected, input string rule);
    if (beat >= offer_log.size())
      fail($sformatf("squeeze beat %0d never offered, due at edge %0d (%s)", beat, expected, rule));
    else if (offer_log[beat] != expected)
      fail($sformatf("squeeze beat %0d first offered at edge %0d, expected %0d (%s)", beat, offer_log[beat], expected,
                     rule));
  endtask

  // SHAKE128 output: beat 10 spans the first two blocks and beat 20 ends the second
  task automatic squeeze_trials();
    int output_beat;
    longint accepted;
    longint ended;
    longint first_due;

    // accepted right behind the HASH_ABSORB that ends the message
    out_mode = 0;
    in_gaps = 0;
    offer_log.delete();
    transfer_log.delete();
    command_log.delete();
    done_log.delete();
    log_commands = 1;
    log_beats = 1;
    ready_message(40, output_beat);
    push_squeeze(output_beat, 3);
    wait_idle(400);
    log_commands = 0;
    log_beats = 0;
    if (done_log.size() < 2) begin
      fail("the message and its squeeze did not complete");
    end else begin
      accepted = command_log[$];
      ended = done_log[done_log.size() - 2];
      first_due = accepted + 3 > ended + 25 ? accepted + 3 : ended + 25;
      check_offer(0, first_due, "first beat after the message ends");
      for (int k = 1; k < 3 && k < transfer_log.size(); k++)
        check_offer(k, transfer_log[k - 1] + 1, "next beat of the block");
    end

    // accepted after the permutation has ended, first with host_out_ready low
    ready_message(40, output_beat);
    wait_idle(400);
    idle(30);
    out_mode = 3;
    offer_log.delete();
    transfer_log.delete();
    log_beats = 1;
    ended = last_done_edge;
    push_squeeze(output_beat, 24);
    wait_for_op(HASH_SQUEEZE, 40);
    accepted = last_command_edge;
    if (accepted < ended + 22) fail($sformatf("squeeze accepted at edge %0d, before the output was ready", accepted));
    while (edge_count < accepted + 5) step();
    out_mode = 0;

    // the core waits on beat 8 while beat 10 has its block permuted
    while (transfer_log.size() < 8 && edge_count < accepted + 100) step();
    out_mode = 3;
    idle(30);
    out_mode = 0;
    wait_idle(400);
    log_beats = 0;

    check_offer(0, accepted + 3, "first beat with the output ready");
    for (int k = 1; k < 24 && k < transfer_log.size(); k++) begin
      if (k == 21) check_offer(k, transfer_log[k - 1] + 25, "first beat after a block that ends with a beat");
      else check_offer(k, transfer_log[k - 1] + 1, "next beat read ahead");
    end
    if (transfer_log.size() != 24) fail($sformatf("%0d of 24 squeeze beats transferred", transfer_log.size()));
    if (trace && offer_log.size() > 21)
      $display("%0.3f ns squeeze accepted at edge %0d, beats 0, 10 and 21 offered at %0d, %0d and %0d", $realtime,
               accepted, offer_log[0], offer_log[10], offer_log[21]);
  endtask

  bit pause_phase_seen [2] = '{0, 0};
  int pause_tight_trials = 0;

  task automatic pause_trial(input bit phase, input int aw_delay, input int w_delay);
    logic [2:0] response;
    longint set_offer;
    longint clear_accept;
    longint clear_offer;
    longint last_before = -1;
    longint resumed = -1;
    longint free_edge = -1;
    int guard = 0;

    command_log.delete();
    done_log.delete();
    log_commands = 1;
    align_phase(phase);
    for (int i = 0; i < 24; i++) in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    idle(4);

    // set
    axi_sync();
    axi_write(CTRL, 1, 4'hF, response, aw_delay, w_delay);
    if (response !== OKAY) fail($sformatf("pause write answered %b", response));
    set_offer = write_offer_edge;
    idle(16);
    if (in_queue.size() == 0) fail("command beats ran out before the pause was cleared");

    // clear, with the delays of the two channels swapped
    axi_write(CTRL, 0, 4'hF, response, w_delay, aw_delay);
    if (response !== OKAY) fail($sformatf("pause clear answered %b", response));
    clear_accept = aw_edge > w_edge ? aw_edge : w_edge;
    clear_offer = write_offer_edge;
    while ((command_log.size() == 0 || command_log[$] <= clear_offer) && guard < 200) begin
      step();
      guard++;
    end
    log_commands = 0;

    foreach (command_log[i]) begin
      if (command_log[i] < set_offer) begin
        last_before = command_log[i];
      end else if (command_log[i] <= clear_offer) begin
        fail($sformatf("command accepted at edge %0d, pause seen answered at edge %0d, its clear at edge %0d",
                       command_log[i], set_offer, clear_offer));
      end else if (resumed < 0) begin
        resumed = command_log[i];
      end
    end
    foreach (done_log[i]) if (free_edge < 0 && done_log[i] > last_before) free_edge = done_log[i];

    // HASH_INIT frees the unit at every second edge, so the last free edge before the response is one of two
    if (command_log.size() > 0) begin
      longint last_free = (set_offer - 1 - command_log[0]) % 2 != 0 ? set_offer - 2 : set_offer - 1;
      if (last_before != last_free)
        fail($sformatf("last command before the pause at edge %0d, expected %0d, pause seen answered at edge %0d",
                       last_before, last_free, set_offer));
    end
    if (last_before < 0) fail("no command accepted before the pause write was answered");
    else pause_phase_seen[1'(last_before % 2) == axi_parity] = 1;
    if (free_edge == set_offer) pause_tight_trials++;
    if (resumed < 0) fail("no command accepted after pause was cleared");
    else if (resumed != clear_offer + 1)
      fail($sformatf("first command after the clear at edge %0d, expected %0d", resumed, clear_offer + 1));
    if (trace) begin
      $display("%0.3f ns pause seen answered at edge %0d, last command at %0d done at %0d", $realtime, set_offer,
               last_before, free_edge);
      $display("%0.3f ns clear accepted at edge %0d, seen answered at %0d, next command at %0d", $realtime,
               clear_accept, clear_offer, resumed);
    end
    wait_idle(400);
  endtask

  // axi registers
  task automatic test_axi();
    fork test_axi_registers(); join
    fork test_axi_commands(); join
    fork test_axi_timing(); join
    fork test_axi_events(); join
  endtask

  task automatic test_axi_registers();
    logic [31:0] data;
    logic [2:0] response;
    logic [11:0] unmapped [7] = '{12'h024, 12'h02B, 12'h030, 12'h101, 12'h7FE, 12'h800, 12'hFFF};
    logic [11:0] read_only [6] = '{ID, STATUS, DONE_COUNT, RECOVERED_COUNT, LAST_CYCLES, 12'h00B};

    // values after reset
    check_reg(ID, ID_VALUE, '1);
    check_reg(CTRL, 0, '1);
    check_reg(STATUS, 0, '1);
    check_reg(EVENTS, 0, '1);
    check_reg(ERR_LOG, 0, '1);
    check_reg(INJECT, 0, '1);
    check_reg(DONE_COUNT, 0, '1);
    check_reg(RECOVERED_COUNT, 0, '1);
    check_reg(LAST_CYCLES, 0, '1);

    // unmapped and read-only
    foreach (unmapped[i]) begin
      axi_sync();
      axi_read(unmapped[i], data, response);
      if (response !== SLVERR || data !== 0)
        fail($sformatf("read of unmapped %h gave %h %b", unmapped[i], data, response));
      write_reg(unmapped[i], '1, 4'hF, SLVERR);
    end
    foreach (read_only[i]) write_reg(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_reg(ID, ID_VALUE, '1);
    check_reg(CTRL, 0, '1);
    check_reg(STATUS, 0, '1);
    check_reg(INJECT, 0, '1);
    check_reg(DONE_COUNT, 0, '1);
    check_reg(LAST_CYCLES, 0, '1);

    // address bits 1:0 ignored
    check_reg(12'h001, ID_VALUE, '1);
    check_reg(12'h003, ID_VALUE, '1);
    write_reg(12'h006, 1, 4'hF, OKAY);
    check_reg(CTRL, 1, '1);
    check_reg(12'h005, 1, '1);
    write_reg(12'h007, 0, 4'hF, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(12'h017, 32'h0000_0520, 4'hF, OKAY);
    check_reg(12'h016, 32'h0000_0520, '1);
    write_reg(12'h015, 0, 4'hF, OKAY);
    check_reg(INJECT, 0, '1);

    // bits outside the fields
    write_reg(CTRL, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_reg(CTRL, 3, '1);
    write_reg(CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
    check_reg(CTRL, 2, '1);
    write_reg(CTRL, 32'hFFFF_FFFD, 4'hF, OKAY);
    check_reg(CTRL, 1, '1);
    write_reg(CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(INJECT, 32'hFFFF_F8C8, 4'hF, OKAY);
    check_reg(INJECT, 0, '1);
    write_reg(INJECT, 32'hFFFF_FFFE, 4'hF, OKAY);
    check_reg(INJECT, 32'h0000_0736, '1);
    write_reg(INJECT, 0, 4'hF, OKAY);
    write_reg(EVENTS, 32'hFFFF_FFF8, 4'hF, OKAY);
    check_reg(EVENTS, 0, '1);
    write_reg(ERR_LOG, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_reg(ERR_LOG, 0, '1);

    // byte strobes
    write_reg(CTRL, 1, 4'h0, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(CTRL, 1, 4'hE, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(CTRL, 1, 4'h1, OKAY);
    check_reg(CTRL, 1, '1);
    write_reg(CTRL, 0, 4'h1, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(CTRL, 3, 4'hE, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(CTRL, 2, 4'h1, OKAY);
    check_reg(CTRL, 2, '1);
    write_reg(12'h006, 32'hFFFF_FF01, 4'hE, OKAY);
    check_reg(12'h005, 2, '1);
    write_reg(12'h007, 32'h0000_0300, 4'h1, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(INJECT, 32'h0000_0734, 4'h2, OKAY);
    check_reg(INJECT, 32'h0000_0700, '1);
    write_reg(INJECT, 32'h0000_0034, 4'h1, OKAY);
    check_reg(INJECT, 32'h0000_0734, '1);
    write_reg(INJECT, 32'hFFFF_F800, 4'hE, OKAY);
    check_reg(INJECT, 32'h0000_0034, '1);
    write_reg(INJECT, 0, 4'hF, OKAY);
    check_reg(INJECT, 0, '1);

    // response ready held, toggling and random, with aw and w apart
    for (int mode = 0; mode < ready_modes; mode++) begin
      axi_ready_mode = mode;
      for (int i = 0; i < 6; i++) begin
        logic [31:0] value = $urandom & 32'h0000_0734;
        axi_sync();
        axi_write(INJECT, value, 4'hF, response, i % 3 == 1 ? 3 : 0, i % 3 == 2 ? 3 : 0);
        if (response !== OKAY) fail("INJECT write not OKAY");
        check_reg(INJECT, value, '1);
      end
    end
    axi_ready_mode = 0;
    write_reg(INJECT, 0, 4'hF, OKAY);
  endtask

  task automatic test_axi_commands();
    logic [31:0] data;
    logic [2:0] response;

    // events, counters and status
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    wait_idle(200);
    check_reg(EVENTS, 32'h1, 32'h7);
    write_reg(EVENTS, 32'h1, 4'h0, OKAY);
    check_reg(EVENTS, 32'h1, 32'h7);
    write_reg(EVENTS, 32'h6, 4'hF, OKAY);
    check_reg(EVENTS, 32'h1, 32'h7);
    write_reg(EVENTS, 32'h1, 4'h1, OKAY);
    check_reg(EVENTS, 32'h0, 32'h7);
    check_counters();
    push_message(BEAT_ABC, 3, 1);
    wait_idle(400);
    check_reg(STATUS, 32'h4, '1);
    push_squeeze(BEAT_ABC_SHAKE128, 2);
    wait_idle(400);
    check_reg(STATUS, 32'h4, '1);
    in_queue.push_back(hash_command(HASH_INIT, 1, 0, 0));
    wait_idle(200);
    check_reg(STATUS, 32'h0, '1);
    push_message(BEAT_ABC, 3, 1);
    push_squeeze(BEAT_ABC_SHAKE256, 2);
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    push_message(BEAT_KEM_SEED, 34, 1);
    wait_idle(800);
    check_reg(STATUS, 32'h4, '1);
    in_queue.push_back(command(SAMPLE, 0, 0, 0, 2, 0));
    push_unload(2, KEM_SAMPLE);
    wait_idle(3000);
    check_reg(STATUS, 32'h0, '1);
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    push_message(BEAT_DSA_SEED, 34, 1);
    in_queue.push_back(command(SAMPLE, 1, 0, 0, 6, 0));
    push_unload(6, DSA_SAMPLE);
    wait_idle(3000);
    check_counters();

    // busy while a transform runs
    push_load(1, DSA_A, 1);
    wait_idle(400);
    in_queue.push_back(command(NTT, 1, 1, 0, 3, 5));
    wait_for_op(NTT, 100);
    check_reg(STATUS, 32'h1, '1);
    push_unload(3, DSA_A_NTT);
    push_unload(1, DSA_A);
    wait_idle(1000);
    check_counters();

    // pause while idle
    write_reg(CTRL, 1, 4'hF, OKAY);
    check_reg(STATUS, 32'h8, '1);
    begin
      int baseline = commands_accepted;
      in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
      idle(60);
      if (commands_accepted != baseline) fail("command accepted while paused");
      check_reg(STATUS, 32'h8, '1);
      write_reg(CTRL, 0, 4'hF, OKAY);
      wait_idle(100);
      if (commands_accepted != baseline + 1) fail("command not accepted after pause cleared");
    end

    // pause while a transform runs
    push_load(2, KEM_A, 0);
    wait_idle(400);
    in_queue.push_back(command(NTT, 0, 2, 0, 5, 0));
    wait_for_op(NTT, 100);
    write_reg(CTRL, 1, 4'hF, OKAY);
    check_reg(STATUS, 32'h1, '1);
    begin
      int baseline = commands_accepted;
      push_unload(5, KEM_A_NTT);
      push_unload(2, KEM_A);
      while (running) step();
      idle(40);
      if (commands_accepted != baseline) fail("command accepted after pause during a transform");
      check_reg(STATUS, 32'h8, '1);
      write_reg(CTRL, 0, 4'hF, OKAY);
      wait_idle(400);
    end

    // pause while a LOAD takes its data
    in_gaps = 1;
    push_load(3, KEM_B, 0);
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    wait_for_op(LOAD, 100);
    write_reg(CTRL, 1, 4'hF, OKAY);
    begin
      int baseline = commands_accepted;
      while (running) step();
      idle(30);
      if (commands_accepted != baseline) fail("command accepted after pause during a LOAD");
      if (last_done_op != LOAD) fail("LOAD did not complete under pause");
      write_reg(CTRL, 0, 4'hF, OKAY);
      wait_idle(400);
    end
    in_gaps = 0;
    push_unload(3, KEM_B);
    wait_idle(400);
    check_counters();

    // pause written at both phases of a stream of short commands
    for (int trial = 0; trial < 8; trial++) begin
      int baseline;
      for (int i = 0; i < 12; i++) in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
      idle(trial % 4);
      if (trial % 2) step();
      axi_sync();
      axi_write(CTRL, 1, 4'hF, response, 0, 0);
      if (last_command_edge >= write_offer_edge)
        fail($sformatf("command accepted at edge %0d, the response of the pause write offered at edge %0d",
                       last_command_edge, write_offer_edge));
      baseline = commands_accepted;
      idle(20);
      if (commands_accepted != baseline) fail("command accepted after the pause write was answered");
      axi_sync();
      axi_write(CTRL, 0, 4'hF, response, 0, 0);
      idle(12);
      if (commands_accepted == baseline && in_queue.size() > 0) fail("commands did not resume after pause cleared");
      wait_idle(400);
    end
    check_counters();
  endtask

  task automatic test_axi_timing();
    logic [31:0] data;
    logic [2:0] response;
    int hits = 0;

    // writes act before their responses, read while the response is held back
    for (int trial = 0; trial < 6; trial++) begin
      logic [2:0] write_result;
      logic [11:0] address = trial % 3 == 0 ? CTRL : trial % 3 == 1 ? INJECT : EVENTS;
      logic [31:0] value = trial % 3 == 0 ? 32'h1 : trial % 3 == 1 ? 32'(trial << 8 | 32'h20) : 32'h1;
      logic [31:0] expected = trial % 3 == 2 ? 32'h0 : value;
      int guard = 0;
      if (address == EVENTS) begin
        in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
        wait_idle(100);
      end
      if (address == CTRL) for (int i = 0; i < 12; i++) in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
      idle(trial);
      hold_bready = 1;
      fork
        axi_write(address, value, 4'hF, write_result, 0, 0);
        begin
          while (!s_axi_bvalid && guard < 40) begin
            step();
            guard++;
          end
          if (guard >= 40) fail("no write response offered to a master holding bready low");
          fork
            begin
              axi_read(address, data, response);
              if (response !== OKAY || data !== expected)
                fail($sformatf("register %h read %h after the response of a write of %h was offered, expected %h",
                               address, data, value, expected));
              if (hold_bready) hits++;
            end
            begin
              idle(40);
              hold_bready = 0;
            end
          join
        end
      join
      if (write_result !== OKAY) fail($sformatf("write of %h answered %b", address, write_result));
      if (address == CTRL) begin
        if (last_command_edge >= write_offer_edge)
          fail($sformatf("command accepted at edge %0d, the response of the pause write offered at edge %0d",
                         last_command_edge, write_offer_edge));
        write_reg(CTRL, 0, 4'hF, OKAY);
        wait_idle(400);
      end
    end
    write_reg(INJECT, 0, 4'hF, OKAY);
    if (trace) $display("%0d of 6 reads answered while a write response was held back", hits);

    // read and write of one register accepted on the same edge
    hits = 0;
    begin
      logic [31:0] previous = 0;
      for (int i = 0; i < 8; i++) begin
        logic [31:0] value = (32'(i + 1) << 8 | 32'(i) << 4) & INJECT_FIELDS;
        logic [2:0] write_result;
        axi_sync();
        fork
          axi_write(INJECT, value, 4'hF, write_result, 0, 0);
          axi_read(INJECT, data, response);
        join
        if (write_result !== OKAY || response !== OKAY) fail("read beside a write not OKAY");
        if (ar_axi_edge == aw_axi_edge && aw_axi_edge == w_axi_edge) begin
          hits++;
          if ((data & INJECT_FIELDS) != previous)
            fail($sformatf("read beside a write of INJECT gave %h, value before was %h", data, previous));
        end
        previous = value;
      end
      write_reg(INJECT, 0, 4'hF, OKAY);
      for (int i = 0; i < 4; i++) begin
        logic [2:0] write_result;
        axi_sync();
        fork
          axi_write(CTRL, i % 2 == 0 ? CTRL_FIELDS : 0, 4'hF, write_result, 0, 0);
          axi_read(CTRL, data, response);
        join
        if (write_result !== OKAY || response !== OKAY) fail("read beside a write not OKAY");
        if (ar_axi_edge == aw_axi_edge && aw_axi_edge == w_axi_edge) begin
          hits++;
          if (data[1:0] != (i % 2 ? 2'b11 : 2'b00)) fail($sformatf("read beside a write of CTRL gave %h", data));
        end
      end
    end
    if (hits == 0) fail("a read and a write were never accepted on the same axi_clk edge");

    // inputs seen only at axi_clk edges
    axi_noise = 1;
    for (int i = 0; i < 12; i++) begin
      logic [31:0] value = $urandom & 32'h0000_0734;
      axi_ready_mode = i % 3;
      axi_sync();
      axi_write(INJECT, value, 4'hF, response, i % 2, 0);
      if (response !== OKAY) fail("INJECT write not OKAY under input noise");
      check_reg(INJECT, value, '1);
      check_reg(ID, ID_VALUE, '1);
    end
    axi_ready_mode = 0;
    write_reg(INJECT, 0, 4'hF, OKAY);
    axi_noise = 3;
    for (int i = 0; i < 4; i++) begin
      check_reg(ID, ID_VALUE, '1);
      write_reg(CTRL, 32'(i % 4), 4'hF, OKAY);
      check_reg(CTRL, 32'(i % 4), '1);
    end
    write_reg(CTRL, 0, 4'hF, OKAY);
    begin
      int responses = b_count + r_count;
      phantom_address = CTRL;
      phantom_data = CTRL_FIELDS;
      axi_noise = 2;
      idle(40);
      axi_noise = 0;
      idle(10);
      if (b_count + r_count != responses) fail("an input seen only between axi_clk edges was taken");
      check_reg(CTRL, 0, '1);
      // responses held while the ready is only high between edges
      axi_ready_mode = 3;
      axi_noise = 2;
      phantom_address = 12'h024;
      fork
        begin
          axi_sync();
          axi_write(INJECT, 32'h0000_0520, 4'hF, response, 0, 0);
        end
        begin
          axi_sync();
          axi_read(ID, data, response);
        end
        begin
          idle(30);
          axi_ready_mode = 0;
        end
      join
      axi_noise = 0;
      check_reg(INJECT, 32'h0000_0520, '1);
      write_reg(INJECT, 0, 4'hF, OKAY);
    end

  endtask

  task automatic test_axi_events();
    // EVENTS cleared as its event sets it
    race_sweep(RACE_EVENTS, "EVENTS done cleared around mc_done");

    // recovered and fatal events
    push_load(0, KEM_A, 0);
    push_load(3, KEM_B, 0);
    wait_idle(400);
    event_sweep();
    write_reg(EVENTS, 32'h7, 4'hF, OKAY);
    write_reg(INJECT, 32'h0000_0011, 4'hF, OKAY);
    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
    push_unload(7, KEM_PMUL);
    wait_idle(1000);
    check_reg(EVENTS, 32'h3, '1);
    check_reg(INJECT, 0, '1);
    check_counters();
    write_reg(ERR_LOG, 0, 4'hF, OKAY);
    in_queue.push_back(command(15, 0, 0, 0, 0, 0));
    wait_fatal(200);
    if (!fatal_seen) fail("opcode 15 did not raise mc_error_fatal");
    check_reg(EVENTS, 32'h7, '1);
    check_reg(STATUS, 32'h2, 32'h3);
    check_reg(ID, ID_VALUE, '1);
    check_reg(ERR_LOG, error_log(3, 15, 0, 0, 1), ERR_LOG_NO_UNIT);
    write_reg(EVENTS, 32'h4, 4'hF, OKAY);
    check_reg(EVENTS, 32'h3, '1);
    write_reg(ERR_LOG, 32'h0, 4'hF, OKAY);
    check_reg(ERR_LOG, 32'h0, '1);
    core_reset(8, FOLLOW_INIT);
    wait_idle(200);
    check_reg(EVENTS, 32'h1, '1);
    check_counters();
    if (!done_phase_seen[0] || !done_phase_seen[1]) fail("mc_done not seen at both axi_clk phases");
  endtask

  // reads of EVENTS around its event at every offset; the bit is set at the edge that ends the cycle of the event,
  // so a read accepted after that edge shows it and a read answered before it does not
  localparam int EVENT_DONE = 0;
  localparam int EVENT_RECOVERED = 1;
  localparam int EVENT_FATAL = 2;

  task automatic event_sweep();
    int hits;
    logic [31:0] data;
    logic [2:0] response;
    longint start;
    longint event_at;
    longint accepted [$];
    longint answered [$];
    logic [31:0] shown [$];
    int guard;
    for (int trial = 0; trial < 18; trial++) begin
      int kind = trial / 6;
      int offset = trial % 6;
      if (offset == 0) hits = 0;
      event_at = -1;
      guard = 0;
      accepted.delete();
      answered.delete();
      shown.delete();
      write_reg(EVENTS, 32'h7, 4'hF, OKAY);
      if (kind == EVENT_RECOVERED) write_reg(INJECT, 32'h0000_0001, 4'hF, OKAY);
      start = edge_count;
      axi_sync();
      fork
        begin
          idle(offset);
          case (kind)
            EVENT_DONE: in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
            EVENT_RECOVERED: in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
            default: in_queue.push_back(command(15, 0, 0, 0, 0, 0));
          endcase
        end
        while ((event_at <= start || ar_edge < event_at + 4) && guard < 100) begin
          axi_read(EVENTS, data, response);
          accepted.push_back(ar_edge);
          answered.push_back(r_edge);
          shown.push_back(data);
          event_at = kind == EVENT_DONE ? last_done_edge : kind == EVENT_RECOVERED ? recovered_edge : fatal_edge;
          guard++;
        end
      join
      if (event_at <= start) begin
        fail($sformatf("event %0d did not occur", kind));
        return;
      end
      foreach (accepted[i]) begin
        if (accepted[i] > event_at && !shown[i][kind])
          fail($sformatf("EVENTS %h in a read accepted at edge %0d, event %0d seen at edge %0d", shown[i], accepted[i],
                         kind, event_at));
        if (answered[i] < event_at && shown[i][kind])
          fail($sformatf("EVENTS %h in a read answered at edge %0d, event %0d seen at edge %0d", shown[i], answered[i],
                         kind, event_at));
        if (accepted[i] == event_at + 1 || accepted[i] == event_at + 2) hits++;
      end
      if (kind == EVENT_FATAL) core_reset(8, FOLLOW_NONE);
      wait_idle(400);
      if (offset == 5 && hits == 0) fail($sformatf("no read of EVENTS accepted at the edge of event %0d", kind));
    end
  endtask

  // every trial of a sweep gives one of two outcomes, 1 below some offset and 0 above it, and both occur
  task automatic check_sweep(input string what, input int outcome [32], input longint offset [32]);
    bit ones = 0;
    bit zeros = 0;
    for (int i = 0; i < sweep_trials; i++) begin
      ones |= outcome[i] == 1;
      zeros |= outcome[i] == 0;
      for (int j = 0; j < sweep_trials; j++)
        if (outcome[i] == 0 && outcome[j] == 1 && offset[j] >= offset[i]) begin
          fail($sformatf("%s: outcome 1 at offset %0d, outcome 0 at offset %0d", what, offset[j], offset[i]));
          return;
        end
    end
    if (!ones || !zeros) fail($sformatf("%s: the sweep did not cross the event", what));
  endtask

  // races of a register write with the event of a command, by kind of event
  localparam int RACE_EVENTS = 0;
  localparam int RACE_INJECT = 1;
  localparam int RACE_ERR_LOG = 2;
  int race_old_unit = 0;

  task automatic race_trial(input int kind, input int delay, output longint offset, output int outcome);
    logic [31:0] data;
    int baseline;
    case (kind)
      RACE_EVENTS: begin
        write_reg(EVENTS, 32'h7, 4'hF, OKAY);
        race(hash_command(HASH_INIT, 0, 0, 0), EVENTS, 32'h1, delay);
        wait_idle(200);
        read_reg(EVENTS, data);
        outcome = int'(data[0]);
      end
      RACE_INJECT: begin
        // the written value stands, and the injection acts only if the write came after it
        write_reg(INJECT, 32'h0000_0031, 4'hF, OKAY);
        baseline = recovered_total;
        race(command(PMUL, 0, 0, 3, 7, 0), INJECT, 32'h0000_0734, delay);
        wait_idle(400);
        check_reg(INJECT, 32'h0000_0734, '1);
        if (recovered_total - baseline > 1) fail("one once injection recovered twice");
        outcome = recovered_total == baseline ? 1 : 0;
      end
      default: begin
        // the new error is logged if the clear came first, and the older entry never survives
        int new_unit = 3 - race_old_unit;
        read_reg(ERR_LOG, data);
        if (!data[31]) begin
          write_reg(INJECT, 32'(race_old_unit << 4 | 1), 4'hF, OKAY);
          in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
          wait_idle(400);
        end
        write_reg(INJECT, 32'(new_unit << 4 | 1), 4'hF, OKAY);
        race(command(PMUL, 0, 0, 3, 7, 0), ERR_LOG, 0, delay);
        wait_idle(400);
        read_reg(ERR_LOG, data);
        outcome = 0;
        if (data[31] && data[19:16] == 4'(new_unit)) begin
          outcome = 1;
          race_old_unit = new_unit;
        end else if (data != 0) begin
          fail($sformatf("ERR_LOG %h after a clear around a new error of butterfly %0d", data, new_unit));
        end
      end
    endcase
    offset = w_edge - last_command_edge;
    if (trace) $display("%0.3f ns race %0d write %0d cycles after the command, outcome %0d", $realtime, kind, offset,
                        outcome);
  endtask

  // find the delay at which the outcome changes, then try every delay around it
  task automatic race_sweep(input int kind, input string what);
    int outcome [32];
    longint offset [32];
    int low = -16;
    int high = 128;
    int delay;
    int result;
    longint at;
    int trial = 0;
    int swept = 0;
    while (swept < sweep_trials) begin
      if (trial == 0) delay = low;
      else if (trial == 1) delay = high;
      else if (high - low > 1) delay = (low + high) / 2;
      else delay = low - sweep_trials / 2 + 1 + swept;
      race_trial(kind, delay, at, result);
      if (trial == 0 && result != 1) begin
        fail($sformatf("%s: outcome %0d with the write %0d cycles ahead", what, result, -at));
        return;
      end
      if (trial == 1 && result != 0) begin
        fail($sformatf("%s: outcome %0d with the write %0d cycles behind", what, result, at));
        return;
      end
      if (trial > 1 && high - low > 1) begin
        if (result == 1) low = delay;
        else high = delay;
      end else if (trial > 1) begin
        outcome[swept] = result;
        offset[swept] = at;
        swept++;
      end
      trial++;
    end
    check_sweep(what, outcome, offset);
  endtask

  // start a register write delay clk cycles after a command, or before it when delay is negative
  task automatic race(input logic [127:0] beat, input logic [11:0] address, input logic [31:0] data, input int delay);
    logic [2:0] response;
    int write_wait = delay > 0 ? (delay + 1) / 2 : 0;
    int command_wait = 2 * write_wait - delay;
    axi_sync();
    fork
      begin
        idle(command_wait);
        in_queue.push_back(beat);
      end
      begin
        repeat (write_wait) axi_sync();
        axi_write(address, data, 4'hF, response, 0, 0);
        if (response !== OKAY) fail($sformatf("write of %h answered %b", address, response));
      end
    join
  endtask

  // error injection
  task automatic inject_case(input int opcode, input int kind, input bit every, input int trial);
    int modulus = opcode == NTT || opcode == INTT || opcode == PMUL ? trial % 2 : 0;
    int butterfly = $urandom_range(3);
    int bank = $urandom_range(7);
    int unit = kind == 1 ? butterfly : bank;
    int layers = modulus ? 8 : 7;
    int result_slot;
    int result_poly;
    int source_slot;
    int source_poly;
    int recovered_before;
    int out_before;
    logic [31:0] log;
    logic [127:0] beat;

    // operands
    case (opcode)
      NTT: begin
        source_slot = 1;
        source_poly = modulus ? DSA_A : KEM_A;
        beat = modulus ? command(NTT, 1, 1, 0, 3, 6) : command(NTT, 0, 1, 0, 5, 2);
        result_slot = modulus ? 3 : 5;
        result_poly = modulus ? DSA_A_NTT : KEM_A_NTT;
      end
      INTT: begin
        source_slot = 6;
        source_poly = modulus ? DSA_A : KEM_A;
        beat = modulus ? command(INTT, 1, 6, 0, 7, 0) : command(INTT, 0, 6, 0, 2, 4);
        result_slot = modulus ? 7 : 2;
        result_poly = modulus ? DSA_A_INTT : KEM_A_INTT;
      end
      PMUL: begin
        source_slot = 0;
        source_poly = modulus ? DSA_A : KEM_A;
        push_load(3, modulus ? DSA_B : KEM_B, modulus);
        beat = command(PMUL, modulus, 0, 3, 7, 0);
        result_slot = 7;
        result_poly = modulus ? DSA_PMUL : KEM_PMUL;
      end
      BMUL: begin
        source_slot = 4;
        source_poly = KEM_A;
        push_load(5, KEM_B, 0);
        beat = command(BMUL, 0, 4, 5, 1, 7);
        result_slot = 1;
        result_poly = KEM_BMUL;
      end
      default: begin
        // the bench does not know which slot a bank holds, so every slot is unloaded
        source_slot = 0;
        source_poly = KEM_A;
        for (int slot = 1; slot < 8; slot++) push_load(slot, slot % 2 ? KEM_B : KEM_A, 0);
        beat = '0;
        result_slot = 0;
        result_poly = KEM_A;
      end
    endcase
    push_load(source_slot, source_poly, modulus);
    wait_idle(1000);
    write_reg(ERR_LOG, 0, 4'hF, OKAY);
    write_reg(EVENTS, 32'h7, 4'hF, OKAY);
    write_reg(INJECT, 32'(bank << 8 | butterfly << 4 | every << 2 | kind), 4'hF, OKAY);
    recovered_before = recovered_total;

    // command and result
    align_phase(trial % 2);
    if (beat != '0) begin
      in_queue.push_back(beat);
      push_unload(result_slot, result_poly);
      push_unload(source_slot, source_poly);
    end else begin
      for (int slot = 0; slot < 8; slot++) push_unload(slot, slot % 2 ? KEM_B : KEM_A);
    end
    if (every) in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    out_before = beats_out;
    wait_idle(3000);

    if (!every) begin
      if (fatal_seen) fail($sformatf("once injection kind %0d in opcode %0d ended fatal", kind, opcode));
      if (recovered_total - recovered_before != 1)
        fail($sformatf("once injection kind %0d in opcode %0d: %0d recoveries", kind, opcode,
                       recovered_total - recovered_before));
      read_reg(ERR_LOG, log);
      if (log[31:30] != 2'b10 || log[27:24] != 4'(kind) || log[19:16] != 4'(unit))
        fail($sformatf("ERR_LOG %h after once injection kind %0d unit %0d in opcode %0d", log, kind, unit, opcode));
      check_error_pass(log, opcode, kind, layers);
      check_reg(INJECT, 0, '1);
      check_reg(EVENTS, 32'h3, '1);
      check_reg(STATUS, 0, 32'h3);
      check_counters();
      return;
    end

    if (!fatal_seen) begin
      fail($sformatf("every-access injection kind %0d in opcode %0d did not end fatal", kind, opcode));
      return;
    end
    begin
      int accepted = commands_accepted;
      idle(60);
      if (commands_accepted != accepted) fail("command accepted after mc_error_fatal");
    end
    read_reg(ERR_LOG, log);
    if (log[31:30] != 2'b11 || log[27:24] != 4'(kind) || log[19:16] != 4'(unit))
      fail($sformatf("ERR_LOG %h after every-access injection kind %0d unit %0d in opcode %0d", log, kind, unit,
                     opcode));
    check_error_pass(log, opcode, kind, layers);
    if (log[23:20] == 4'(UNLOAD) && (beats_out - out_before) % 64 != int'(log[15:8]))
      fail($sformatf("UNLOAD ended fatal at beat %0d but sent %0d beats", log[15:8], beats_out - out_before));
    check_reg(EVENTS, 32'h4, 32'h4);
    check_reg(STATUS, 32'h2, 32'h3);
    core_reset(8, FOLLOW_INIT);
    wait_idle(200);
    if (last_command_edge != core_rise + 6) fail("queued command not accepted in the first cycle after release");
    check_reset_values(0);
  endtask

  // pass field of ERR_LOG: the command's own pass, or the beat of the UNLOAD that read the bank
  task automatic check_error_pass(input logic [31:0] log, input int opcode, input int kind, input int layers);
    int logged = int'(log[23:20]);
    int pass = int'(log[15:8]);
    if (logged != opcode && !(kind == 2 && logged == UNLOAD)) begin
      fail($sformatf("ERR_LOG opcode %0d, error was in opcode %0d", logged, opcode));
      return;
    end
    case (logged)
      NTT, INTT: if (pass >= layers) fail($sformatf("ERR_LOG pass %0d of a %0d-layer transform", pass, layers));
      PMUL: if (pass != 0) fail($sformatf("ERR_LOG pass %0d for PMUL", pass));
      BMUL: if (pass > 1) fail($sformatf("ERR_LOG pass %0d for BMUL", pass));
      default: if (pass > 63) fail($sformatf("ERR_LOG beat %0d for UNLOAD", pass));
    endcase
  endtask

  task automatic test_inject();
    fork test_inject_cases(); join
    fork test_inject_banks(); join
    fork test_inject_races(); join
  endtask

  task automatic test_inject_cases();
    int opcodes [5] = '{NTT, INTT, PMUL, BMUL, UNLOAD};
    int case_index = 0;

    for (int index = 0; index < inject_cases; index++) begin
      int kind = 1 + index / 2 % 2;
      if (!(opcodes[index / 4] == UNLOAD && kind == 1)) begin
        inject_case(opcodes[index / 4], kind, 1'(index % 2), case_index);
        case_index++;
      end
    end

    // uncorrectable UNLOADs while the core stalls host_out, where a beat offered before the error stays offered
    for (int slot = 0; slot < 8; slot++) push_load(slot, slot % 2 ? KEM_B : KEM_A, 0);
    wait_idle(1000);
    for (int trial = 0; trial < 6; trial++) begin
      int bank = 3 * trial % 8;
      int out_before = beats_out;
      logic [31:0] log;
      write_reg(ERR_LOG, 0, 4'hF, OKAY);
      write_reg(INJECT, 32'(bank << 8 | 6), 4'hF, OKAY);
      out_mode = trial % 2 ? 3 : 2;
      for (int slot = 0; slot < 8; slot++) push_unload(slot, slot % 2 ? KEM_B : KEM_A);
      if (out_mode == 3) begin
        wait_fatal(60);
        out_mode = 1;
      end
      wait_idle(3000);
      idle(30);
      if (!fatal_seen) fail($sformatf("every-access parity injection in bank %0d did not end fatal", bank));
      read_reg(ERR_LOG, log);
      if ((log & ERR_LOG_FIELDS) != error_log(2, UNLOAD, bank, (beats_out - out_before) % 64, 1))
        fail($sformatf("ERR_LOG %h after every-access parity in bank %0d and %0d UNLOAD beats", log, bank,
                       beats_out - out_before));
      core_reset(8, FOLLOW_NONE);
      out_mode = 0;
    end
    if (trace) $display("%0d beats held at the rise of mc_error_fatal, %0d taken after it", beats_held_at_fatal,
                        beats_after_fatal);
  endtask

  // once parity injections in each bank around an UNLOAD of each slot. a bank that the UNLOAD reads fails the beat
  // that holds its first word there, and a beat holds two words, so at most two banks can first fail at one beat
  task automatic test_inject_banks();
    for (int slot = 0; slot < 8; slot++) push_load(slot, slot % 2 ? KEM_B : KEM_A, 0);
    wait_idle(1000);
    write_reg(ERR_LOG, 0, 4'hF, OKAY);
    for (int slot = 0; slot < 8; slot++) begin
      int first_beat [8];
      int unread_bank = -1;
      int acting = 0;
      out_mode = slot % 2 ? 2 : 0;
      for (int bank = 0; bank < 8; bank++) begin
        logic [31:0] value = 32'(bank << 8 | 2);
        int baseline = recovered_total;
        logic [31:0] data;
        write_reg(INJECT, value, 4'hF, OKAY);
        push_unload(slot, slot % 2 ? KEM_B : KEM_A);
        wait_idle(1000);
        if (fatal_seen) begin
          fail($sformatf("once parity injection in bank %0d ended the UNLOAD of slot %0d fatal", bank, slot));
          core_reset(8, FOLLOW_NONE);
          return;
        end
        first_beat[bank] = -1;
        if (recovered_total == baseline) begin
          check_reg(INJECT, value, '1);
          check_reg(ERR_LOG, 0, '1);
          unread_bank = bank;
        end else if (recovered_total == baseline + 1 && last_done_op == UNLOAD && last_done_errors == 1) begin
          check_reg(INJECT, 0, '1);
          read_reg(ERR_LOG, data);
          if (data[31:30] != 2'b10 || data[27:24] != 4'd2 || data[23:20] != 4'(UNLOAD) || data[19:16] != 4'(bank)
              || data[15:8] > 63)
            fail($sformatf("ERR_LOG %h after a once parity injection in bank %0d during the UNLOAD of slot %0d", data,
                           bank, slot));
          first_beat[bank] = int'(data[15:8]);
          acting++;
          write_reg(ERR_LOG, 0, 4'hF, OKAY);
        end else begin
          fail($sformatf("once parity injection in bank %0d: %0d recoveries in the UNLOAD of slot %0d",
                         bank, recovered_total - baseline, slot));
        end
      end
      if (trace) begin
        string beats = "";
        foreach (first_beat[bank]) beats = {beats, $sformatf(" %0d", first_beat[bank])};
        $display("UNLOAD of slot %0d, first failing beat by bank:%s", slot, beats);
      end
      if (acting == 0) fail($sformatf("no bank failed a once parity injection in the UNLOAD of slot %0d", slot));
      for (int beat = 0; beat < 64; beat++) begin
        string banks = "";
        int count = 0;
        for (int bank = 0; bank < 8; bank++) if (first_beat[bank] == beat) begin
          banks = {banks, $sformatf(" %0d", bank)};
          count++;
        end
        if (count > 2)
          fail($sformatf("banks%s all first failed at beat %0d of the UNLOAD of slot %0d, which holds two words",
                         banks, beat, slot));
      end

      // every access to a bank that the UNLOAD does not read
      if (unread_bank >= 0) begin
        int baseline = recovered_total;
        write_reg(INJECT, 32'(unread_bank << 8 | 6), 4'hF, OKAY);
        push_unload(slot, slot % 2 ? KEM_B : KEM_A);
        wait_idle(1000);
        if (fatal_seen || recovered_total != baseline)
          fail($sformatf("every-access parity in bank %0d acted in the UNLOAD of slot %0d, which a once one did not",
                         unread_bank, slot));
        if (fatal_seen) core_reset(8, FOLLOW_NONE);
        else check_reg(INJECT, 32'(unread_bank << 8 | 6), '1);
        write_reg(ERR_LOG, 0, 4'hF, OKAY);
      end
    end
    out_mode = 0;
    write_reg(INJECT, 0, 4'hF, OKAY);
    check_counters();
  endtask

  task automatic test_inject_races();
    logic [2:0] response;

    // written while a transform runs
    push_load(1, DSA_A, 1);
    wait_idle(400);
    write_reg(ERR_LOG, 0, 4'hF, OKAY);
    begin
      int baseline = recovered_total;
      in_queue.push_back(command(NTT, 1, 1, 0, 3, 6));
      wait_for_op(NTT, 100);
      idle(60);
      write_reg(INJECT, 32'h0000_0021, 4'hF, OKAY);
      while (running) step();
      if (recovered_total != baseline + 1 || last_done_op != NTT || last_done_errors != 1)
        fail("INJECT written during an NTT did not recover once within it");
      push_unload(3, DSA_A_NTT);
      wait_idle(2000);
      check_reg(ERR_LOG, error_log(1, NTT, 2, 0, 0), 32'hCFFF_0000);
    end

    // INJECT written as a once injection acts, ERR_LOG cleared as an error is logged
    push_load(0, KEM_A, 0);
    push_load(3, KEM_B, 0);
    wait_idle(400);
    race_sweep(RACE_INJECT, "INJECT written around a once injection");
    write_reg(INJECT, 0, 4'hF, OKAY);
    write_reg(ERR_LOG, 0, 4'hF, OKAY);
    race_sweep(RACE_ERR_LOG, "ERR_LOG cleared around a new error");

    // once injections written at both phases, one recovery each
    for (int i = 0; i < 8; i++) begin
      int baseline = recovered_total;
      for (int k = 0; k < 3; k++) in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
      idle(i);
      axi_sync();
      axi_write(INJECT, 32'(i % 4 << 4 | 1), 4'hF, response, 0, 0);
      if (response !== OKAY) fail("INJECT write not OKAY");
      wait_idle(1000);
      if (recovered_total != baseline + 1)
        fail($sformatf("once injection gave %0d recoveries", recovered_total - baseline));
    end
    check_counters();
    if (!recovered_phase_seen[0] || !recovered_phase_seen[1])
      fail("mc_error_recovered not seen at both axi_clk phases");
  endtask

  // mask_recovered. the recoveries come from a PMUL of slots 0 and 3 into slot 7, with a once residue injection in
  // one butterfly or a once parity injection in one bank of the group of the sources, both recovered by the replay
  localparam int MASK_BUTTERFLY = 2;
  localparam int MASK_BANK = 1;
  // trials of the sweep, half setting the bit and half clearing it, the pulse due 3 edges before E to 3 after
  localparam int MASK_SWEEP = 14;
  // edges from the acceptance of the PMUL to its pulse, by kind of injection
  longint mask_lag [3] = '{-1, -1, -1};
  // edges from the acceptance of the PMUL to the response of a write raced against it with delay 0
  longint mask_response_lag = -1;
  // sweep trials by direction of the write (0 sets the bit, 1 clears it) and by the edge of the pulse from E
  int mask_hits [2][5];
  string mask_cases [5] = '{"2 or more edges before E", "1 edge before E", "at E", "1 edge after E",
                            "2 or more edges after E"};

  function automatic logic [31:0] mask_inject(input int kind, input bit every);
    return kind == 1 ? 32'(MASK_BUTTERFLY << 4 | int'(every) << 2 | 1) : 32'(MASK_BANK << 8 | int'(every) << 2 | 2);
  endfunction

  function automatic logic [31:0] mask_log(input int kind, input bit fatal);
    return error_log(kind, PMUL, kind == 1 ? MASK_BUTTERFLY : MASK_BANK, 0, fatal);
  endfunction

  task automatic mask_prepare(input int kind, input bit every);
    write_reg(EVENTS, 32'h7, 4'hF, OKAY);
    write_reg(ERR_LOG, 0, 4'hF, OKAY);
    write_reg(INJECT, mask_inject(kind, every), 4'hF, OKAY);
  endtask

  // after a once injection in a PMUL accepted at the given edge: one pulse at the edge due, or none, and EVENTS,
  // ERR_LOG, INJECT and the counters as with the bit clear
  task automatic mask_judge(input int kind, input int baseline, input bit pulse, input longint accepted,
                            input string what);
    longint due = accepted + mask_lag[kind];
    if (fatal_seen) begin
      fail($sformatf("%s: once injection kind %0d ended fatal", what, kind));
      return;
    end
    if (last_done_op != PMUL || last_command_edge != accepted)
      fail($sformatf("%s: the PMUL accepted at edge %0d was not the last command to complete", what, accepted));
    if (pulse) begin
      if (recovered_total != baseline + 1)
        fail($sformatf("%s: %0d pulses of mc_error_recovered, expected 1 at edge %0d", what,
                       recovered_total - baseline, due));
      else if (recovered_edge != due)
        fail($sformatf("%s: mc_error_recovered at edge %0d, expected at edge %0d", what, recovered_edge, due));
    end else begin
      if (recovered_total != baseline)
        fail($sformatf("%s: mc_error_recovered at edge %0d, recovery due at edge %0d under the mask", what,
                       recovered_edge, due));
      hidden_total++;
    end
    check_reg(EVENTS, 32'h3, '1);
    check_reg(ERR_LOG, mask_log(kind, 0), '1);
    check_reg(INJECT, 0, '1);
    check_counters();
  endtask

  // with the bit clear, the pulse of each kind, and the response of a write of CTRL that keeps the bit clear
  task automatic mask_calibrate(input int kind);
    int baseline = recovered_total;
    longint accepted;
    write_reg(CTRL, 0, 4'hF, OKAY);
    mask_prepare(kind, 0);
    errors_due = 1;
    race(command(PMUL, 0, 0, 3, 7, 0), CTRL, 0, 0);
    wait_idle(1000);
    accepted = last_command_edge;
    if (recovered_total != baseline + 1 || recovered_edge <= accepted) begin
      fail($sformatf("once injection kind %0d gave %0d pulses with mask_recovered clear", kind,
                     recovered_total - baseline));
      return;
    end
    mask_lag[kind] = recovered_edge - accepted;
    mask_response_lag = write_offer_edge - accepted;
    mask_judge(kind, baseline, 1, accepted, "mask clear");
    push_unload(7, KEM_PMUL);
    wait_idle(400);
    if (trace) $display("%0.3f ns kind %0d: pulse %0d edges after the PMUL is accepted, write response %0d",
                        $realtime, kind, mask_lag[kind], mask_response_lag);
  endtask

  // reads of EVENTS while a PMUL recovers, with the bit set or clear; the bit is set at the edge at which the pulse
  // is high or would be, so a read accepted after it shows it and a read answered before it does not. one read is
  // timed to be accepted at the axi_clk edge just after that edge
  task automatic mask_event_reads(input int kind, input bit masked);
    int baseline = recovered_total;
    int guard = 0;
    longint accepted = -1;
    longint due;
    longint aimed;
    longint read_accepted [$];
    longint read_answered [$];
    logic [31:0] shown [$];
    logic [31:0] data;
    logic [2:0] response;
    string what = masked ? "EVENTS read with mask_recovered set" : "EVENTS read with mask_recovered clear";
    write_reg(CTRL, masked ? MASK_RECOVERED : 0, 4'hF, OKAY);
    mask_prepare(kind, 0);
    errors_due = 1;
    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
    wait_for_op(PMUL, 100);
    accepted = last_command_edge;
    due = accepted + mask_lag[kind];
    aimed = first_axi_edge(due + 1);
    for (int part = 0; part < 3; part++) begin
      // reads up to the aimed edge, the aimed read, and reads after it
      while (part == 0 ? edge_count + 10 < aimed : part == 2 ? edge_count < aimed + 8 : edge_count < aimed - 2) begin
        if (part == 1) axi_sync();
        else begin
          axi_read(EVENTS, data, response);
          read_accepted.push_back(ar_edge);
          read_answered.push_back(r_edge);
          shown.push_back(data);
        end
      end
      if (part == 1) begin
        axi_read(EVENTS, data, response);
        read_accepted.push_back(ar_edge);
        read_answered.push_back(r_edge);
        shown.push_back(data);
        if (ar_edge != aimed) fail($sformatf("%s: read accepted at edge %0d, aimed at %0d", what, ar_edge, aimed));
      end
    end
    wait_idle(1000);
    foreach (read_accepted[i]) begin
      if (read_accepted[i] > due && !shown[i][1])
        fail($sformatf("%s: EVENTS %h in a read accepted at edge %0d, recovery at edge %0d", what, shown[i],
                       read_accepted[i], due));
      if (read_answered[i] < due && shown[i][1])
        fail($sformatf("%s: EVENTS %h in a read answered at edge %0d, recovery at edge %0d", what, shown[i],
                       read_answered[i], due));
    end
    mask_judge(kind, baseline, !masked, accepted, what);
  endtask

  // the write of CTRL that changes the bit raced against a PMUL, so that the pulse is due target edges after the
  // edge E at which the write's response is first offered
  task automatic mask_trial(input int kind, input bit old_mask, input int target);
    int baseline;
    int delay = int'(mask_lag[kind] - mask_response_lag) - target;
    longint accepted;
    longint due;
    longint offset;
    bit applied;
    logic [31:0] new_value = old_mask ? 0 : MASK_RECOVERED;
    write_reg(CTRL, old_mask ? MASK_RECOVERED : 0, 4'hF, OKAY);
    mask_prepare(kind, 0);
    baseline = recovered_total;
    errors_due = 1;
    race(command(PMUL, 0, 0, 3, 7, 0), CTRL, new_value, delay);
    wait_idle(1000);
    accepted = last_command_edge;
    due = accepted + mask_lag[kind];
    offset = due - write_offer_edge;
    applied = offset <= 0 ? old_mask : !old_mask;
    if (trace) $display("%0.3f ns mask %0d to %0d, pulse due at edge %0d, response at edge %0d", $realtime, old_mask,
                        !old_mask, due, write_offer_edge);
    mask_judge(kind, baseline, !applied, accepted,
               $sformatf("mask_recovered %0d to %0d, write answered at edge %0d, pulse due at edge %0d", old_mask,
                         !old_mask, write_offer_edge, due));
    check_reg(CTRL, new_value, '1);
    mask_hits[old_mask][offset < -1 ? 0 : offset > 1 ? 4 : int'(offset) + 2]++;
  endtask

  task automatic test_mask();
    logic [31:0] data;
    int baseline;

    // reset value, the field, and pause beside it
    check_reg(CTRL, 0, '1);
    write_reg(CTRL, MASK_RECOVERED, 4'hF, OKAY);
    check_reg(CTRL, MASK_RECOVERED, '1);
    check_reg(STATUS, 0, '1);
    baseline = commands_accepted;
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    wait_idle(100);
    if (commands_accepted != baseline + 1) fail("command not accepted with mask_recovered set");
    write_reg(CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
    check_reg(CTRL, 0, '1);
    write_reg(CTRL, CTRL_FIELDS, 4'hF, OKAY);
    check_reg(CTRL, CTRL_FIELDS, '1);
    check_reg(STATUS, 32'h8, '1);
    write_reg(CTRL, 0, 4'hE, OKAY);
    check_reg(CTRL, CTRL_FIELDS, '1);
    write_reg(CTRL, 32'hFFFF_FF01, 4'h1, OKAY);
    check_reg(CTRL, 1, '1);
    write_reg(CTRL, 32'h0000_0102, 4'h1, OKAY);
    check_reg(CTRL, MASK_RECOVERED, '1);
    check_reg(STATUS, 0, '1);
    write_reg(CTRL, 0, 4'hF, OKAY);
    check_counters();

    // the pulse with the bit clear, then set: the same EVENTS, ERR_LOG and RECOVERED_COUNT
    push_load(0, KEM_A, 0);
    push_load(3, KEM_B, 0);
    wait_idle(400);
    mask_calibrate(1);
    mask_calibrate(2);
    if (mask_lag[1] < 0 || mask_lag[2] < 0) return;
    mask_event_reads(1, 0);
    mask_event_reads(1, 1);
    mask_event_reads(2, 1);

    // the bit set and cleared with the pulse due at E, at the edges next to it and away from it, at both phases
    for (int trial = 0; trial < MASK_SWEEP; trial++)
      mask_trial(1 + trial % 2, 1'(trial / (MASK_SWEEP / 2)), trial % (MASK_SWEEP / 2) - MASK_SWEEP / 4);
    for (int direction = 0; direction < 2; direction++)
      for (int i = 0; i < 5; i++) begin
        if (mask_hits[direction][i] == 0)
          fail($sformatf("no write %s mask_recovered with the pulse due %s", direction ? "clearing" : "setting",
                         mask_cases[i]));
        if (trace) $display("writes %s the bit with the pulse due %s: %0d", direction ? "clearing" : "setting",
                            mask_cases[i], mask_hits[direction][i]);
      end

    // cleared again, the pulses return
    write_reg(CTRL, 0, 4'hF, OKAY);
    mask_prepare(1, 0);
    baseline = recovered_total;
    errors_due = 1;
    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
    wait_idle(1000);
    mask_judge(1, baseline, 1, last_command_edge, "mask_recovered cleared again");

    // an UNLOAD that reads a word again, with the bit clear and set
    for (int masked = 0; masked < 2; masked++) begin
      logic [31:0] log;
      write_reg(CTRL, masked ? MASK_RECOVERED : 0, 4'hF, OKAY);
      write_reg(EVENTS, 32'h7, 4'hF, OKAY);
      write_reg(ERR_LOG, 0, 4'hF, OKAY);
      write_reg(INJECT, 32'(MASK_BANK << 8 | 2), 4'hF, OKAY);
      baseline = recovered_total;
      errors_due = 1;
      push_unload(0, KEM_A);
      wait_idle(1000);
      if (recovered_total != baseline + (masked ? 0 : 1))
        fail($sformatf("UNLOAD read again with mask_recovered %0d: %0d pulses", masked, recovered_total - baseline));
      if (masked) hidden_total++;
      check_reg(EVENTS, 32'h3, '1);
      read_reg(ERR_LOG, log);
      if (!masked) data = log;
      else if (log != data) fail($sformatf("ERR_LOG %h after the UNLOAD with mask_recovered set, %h with it clear", log,
                                           data));
      if (log[31:16] != {4'b1000, 4'd2, 4'(UNLOAD), 4'(MASK_BANK)} || log[15:8] > 63)
        fail($sformatf("ERR_LOG %h after a once parity injection in bank %0d during an UNLOAD", log, MASK_BANK));
      check_reg(INJECT, 0, '1);
      check_counters();
    end

    // uncorrectable errors do not depend on the bit
    write_reg(CTRL, MASK_RECOVERED, 4'hF, OKAY);
    mask_prepare(1, 1);
    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    wait_fatal(400);
    if (!fatal_seen) fail("every-access injection with mask_recovered set did not raise mc_error_fatal");
    baseline = commands_accepted;
    idle(40);
    if (!mc_error_fatal) fail("mc_error_fatal not held with mask_recovered set");
    if (commands_accepted != baseline) fail("command accepted after mc_error_fatal with mask_recovered set");
    check_reg(EVENTS, 32'h4, '1);
    check_reg(ERR_LOG, mask_log(1, 1), '1);
    check_reg(STATUS, 32'h2, 32'h3);
    check_reg(CTRL, MASK_RECOVERED, '1);
    check_counters();

    // rst_n clears the bit, and the pulse is back
    core_reset(8, FOLLOW_NONE);
    check_reset_values(0);
    mask_prepare(2, 0);
    baseline = recovered_total;
    errors_due = 1;
    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
    wait_idle(1000);
    mask_judge(2, baseline, 1, last_command_edge, "after rst_n");

    // s_axi_aresetn alone keeps the bit
    write_reg(CTRL, MASK_RECOVERED, 4'hF, OKAY);
    axi_reset(8);
    check_reg(CTRL, MASK_RECOVERED, '1);
    mask_prepare(1, 0);
    baseline = recovered_total;
    errors_due = 1;
    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
    wait_idle(1000);
    mask_judge(1, baseline, 0, last_command_edge, "after s_axi_aresetn");
    write_reg(CTRL, 0, 4'hF, OKAY);
    check_counters();
  endtask

  // illegal commands, each after the hash state it needs
  localparam int AFTER_RESET = 0;
  localparam int AFTER_INIT = 1;
  localparam int AFTER_PART = 2;
  localparam int AFTER_END = 3;
  localparam int AFTER_SHAKE256_END = 4;
  localparam int AFTER_SAMPLE = 5;

  logic [131:0] illegal_cases[$];

  task automatic add_illegal(input int state, input logic [127:0] beat);
    illegal_cases.push_back({4'(state), beat});
  endtask

  task automatic illegal_case(input logic [127:0] beat, input int cause, input int state, input int trial);
    int accepted;
    logic [31:0] log;
    if (state != AFTER_RESET) in_queue.push_back(hash_command(HASH_INIT, state == AFTER_SHAKE256_END, 0, 0));
    case (state)
      AFTER_PART: push_message(BEAT_KEM_SEED, 16, 0);
      AFTER_END, AFTER_SHAKE256_END: push_message(BEAT_ABC, 3, 1);
      AFTER_SAMPLE: begin
        push_message(BEAT_KEM_SEED, 34, 1);
        in_queue.push_back(command(SAMPLE, 0, 0, 0, 1, 0));
      end
      default: ;
    endcase
    wait_idle(3000);
    align_phase(trial % 2);
    accepted = commands_accepted;
    in_queue.push_back(beat);
    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
    wait_fatal(300);
    if (!fatal_seen) begin
      fail($sformatf("command %h did not raise mc_error_fatal", beat));
      core_reset(8, FOLLOW_NONE);
      return;
    end
    if (commands_accepted != accepted + 1 || run_beat != beat) fail($sformatf("command %h not accepted", beat));
    idle(40);
    if (commands_accepted != accepted + 1) fail("command accepted after an illegal command");
    read_reg(ERR_LOG, log);
    if ((log & ERR_LOG_NO_UNIT) != error_log(cause, int'(beat[3:0]), 0, 0, 1))
      fail($sformatf("ERR_LOG %h after illegal command %h", log, beat));
    check_reg(STATUS, 32'h2, 32'h3);
    check_reg(EVENTS, 32'h4, 32'h4);
    core_reset(8 + $urandom_range(3), FOLLOW_INIT);
    wait_idle(200);
    if (last_command_edge != core_rise + 6) fail("queued command not accepted in the first cycle after release");
    if (done_total != 1) fail("no mc_done for the command after the reset");
  endtask

  task automatic load_range_case(input int modulus, input int beat_index, input int lane, input logic [31:0] value,
                                 input int trial);
    int beats_before;
    logic [31:0] log;
    logic [127:0] beat;
    wait_idle(200);
    align_phase(trial % 2);
    in_queue.push_back(command(LOAD, modulus, 0, 0, 2, 0));
    for (int k = 0; k < poly_beats; k++) begin
      beat = poly_beat(modulus ? DSA_A : KEM_A, k);
      if (k == beat_index) beat[32 * lane +: 32] = value;
      in_queue.push_back(beat);
    end
    beats_before = beats_accepted;
    wait_fatal(300);
    if (!fatal_seen) begin
      fail($sformatf("LOAD lane value %h did not raise mc_error_fatal", value));
      core_reset(8, FOLLOW_NONE);
      return;
    end
    idle(30);
    if (beats_accepted - beats_before != beat_index + 2)
      fail($sformatf("LOAD with a bad lane in beat %0d took %0d data beats", beat_index,
                     beats_accepted - beats_before - 1));
    read_reg(ERR_LOG, log);
    if ((log & ERR_LOG_NO_UNIT) != error_log(4, LOAD, 0, beat_index, 1))
      fail($sformatf("ERR_LOG %h after LOAD lane %h in beat %0d", log, value, beat_index));
    core_reset(8, FOLLOW_INIT);
    wait_idle(200);
  endtask

  task automatic test_illegal();
    int trial = 0;

    // opcodes
    add_illegal(AFTER_RESET, command(0, 0, 0, 0, 0, 0));
    for (int opcode = 11; opcode < 16; opcode++) add_illegal(AFTER_RESET, command(opcode, 0, 0, 0, 4, 0));

    // slot rules
    add_illegal(AFTER_RESET, command(NTT, 0, 2, 0, 0, 1));
    add_illegal(AFTER_RESET, command(NTT, 0, 1, 0, 4, 1));
    add_illegal(AFTER_RESET, command(NTT, 0, 5, 0, 4, 1));
    add_illegal(AFTER_RESET, command(NTT, 1, 1, 0, 5, 0));
    add_illegal(AFTER_RESET, command(NTT, 1, 5, 0, 5, 0));
    add_illegal(AFTER_RESET, command(NTT, 1, 6, 0, 5, 4));
    add_illegal(AFTER_RESET, command(INTT, 0, 6, 0, 2, 6));
    add_illegal(AFTER_RESET, command(INTT, 0, 6, 0, 7, 2));
    add_illegal(AFTER_RESET, command(INTT, 1, 2, 0, 6, 0));
    add_illegal(AFTER_RESET, command(INTT, 1, 3, 0, 1, 2));
    add_illegal(AFTER_RESET, command(PMUL, 0, 1, 1, 4, 0));
    add_illegal(AFTER_RESET, command(PMUL, 1, 0, 5, 6, 0));
    add_illegal(AFTER_RESET, command(PMUL, 0, 0, 1, 2, 0));
    add_illegal(AFTER_RESET, command(BMUL, 0, 0, 0, 4, 1));
    add_illegal(AFTER_RESET, command(BMUL, 0, 4, 5, 0, 4));
    add_illegal(AFTER_RESET, command(BMUL, 0, 4, 5, 0, 5));
    add_illegal(AFTER_RESET, command(BMUL, 0, 0, 1, 5, 6));
    add_illegal(AFTER_RESET, command(BMUL, 0, 0, 1, 3, 2));
    add_illegal(AFTER_RESET, command(BMUL, 0, 0, 5, 6, 1));
    add_illegal(AFTER_RESET, command(BMUL, 1, 0, 1, 4, 2));

    // hash order
    add_illegal(AFTER_END, hash_command(HASH_ABSORB, 0, 0, 8));
    add_illegal(AFTER_END, hash_command(HASH_ABSORB, 0, 1, 0));
    add_illegal(AFTER_INIT, hash_command(HASH_ABSORB, 0, 0, 5));
    add_illegal(AFTER_PART, hash_command(HASH_ABSORB, 0, 0, 12));
    add_illegal(AFTER_RESET, hash_command(HASH_SQUEEZE, 0, 0, 1));
    add_illegal(AFTER_PART, hash_command(HASH_SQUEEZE, 0, 0, 2));
    add_illegal(AFTER_SAMPLE, hash_command(HASH_SQUEEZE, 0, 0, 1));
    add_illegal(AFTER_SAMPLE, hash_command(HASH_ABSORB, 0, 1, 3));
    add_illegal(AFTER_SAMPLE, hash_command(HASH_ABSORB, 0, 0, 8));
    add_illegal(AFTER_SAMPLE, hash_command(HASH_ABSORB, 0, 0, 0));
    add_illegal(AFTER_RESET, command(SAMPLE, 0, 0, 0, 3, 0));
    add_illegal(AFTER_PART, command(SAMPLE, 1, 0, 0, 3, 0));
    add_illegal(AFTER_SHAKE256_END, command(SAMPLE, 0, 0, 0, 3, 0));
    add_illegal(AFTER_SAMPLE, command(SAMPLE, 1, 0, 0, 3, 0));

    foreach (illegal_cases[i]) begin
      illegal_case(illegal_cases[i][127:0], 3, int'(illegal_cases[i][131:128]), trial);
      trial++;
    end

    // LOAD lanes out of range
    load_range_case(0, 10, 2, KEM_Q, 0);
    load_range_case(1, 0, 0, DSA_Q, 1);
    load_range_case(0, 63, 3, 32'h8000_0005, 0);
    load_range_case(1, 31, 1, 32'h0080_0000, 1);

    // legal commands after the last reset, with the slot layouts that the other modulus forbids
    push_load(0, KEM_A, 0);
    in_queue.push_back(command(NTT, 0, 0, 0, 4, 1));
    push_unload(4, KEM_A_NTT);
    push_unload(0, KEM_A);
    push_load(5, DSA_A, 1);
    in_queue.push_back(command(NTT, 1, 5, 0, 4, 1));
    push_unload(4, DSA_A_NTT);
    push_unload(5, DSA_A);
    in_queue.push_back(command(INTT, 1, 5, 0, 7, 2));
    push_unload(7, DSA_A_INTT);
    push_load(2, KEM_A, 0);
    in_queue.push_back(command(INTT, 0, 2, 0, 6, 0));
    push_unload(6, KEM_A_INTT);
    push_message(BEAT_ABC, 3, 1);
    push_squeeze(BEAT_ABC_SHAKE128, 2);
    wait_idle(4000);
    if (!fatal_phase_seen[0] || !fatal_phase_seen[1]) fail("mc_error_fatal not seen rising at both axi_clk phases");
  endtask

  // clk domain reset in the middle of each activity
  task automatic reset_activity(input int activity, input int variant);
    case (activity)
      1: push_load(2, DSA_B, 1);
      2: begin
        push_load(3, KEM_B, 0);
        push_unload(3, KEM_B);
      end
      3: begin
        push_load(1, DSA_A, 1);
        in_queue.push_back(command(NTT, 1, 1, 0, 2, 5));
      end
      4: if (variant % 2) begin
        in_gaps = 1;
        in_queue.push_back(hash_command(HASH_INIT, 1, 0, 0));
        push_message(BEAT_KEM_SEED, 160, 0);
      end else begin
        out_mode = 3;
        in_queue.push_back(hash_command(HASH_INIT, 1, 0, 0));
        push_message(BEAT_KEM_SEED, 34, 1);
        in_queue.push_back(hash_command(HASH_SQUEEZE, 0, 0, 40));
      end
      5: in_queue.push_back(command(12, 0, 0, 0, 0, 0));
      default: ;
    endcase
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [2:0] response;
    push_load(7, KEM_B, 0);
    wait_idle(400);
    for (int trial = 0; trial < core_reset_trials; trial++) begin
      int activity = trial % 6;
      int low = trial % 3 == 0 ? 8 + $urandom_range(4) : 8;
      int resets = core_resets;
      bit access = trial % 2 == 1;
      bit split_write = trial % 4 == 3;
      logic [2:0] split_response = DROPPED;
      bit ready_before;
      int activity_op [6] = '{0, LOAD, UNLOAD, NTT, trial % 12 < 6 ? HASH_SQUEEZE : HASH_ABSORB, 0};
      out_mode = activity == 2 ? trial % 3 : 0;
      reset_activity(activity, trial / 6);
      if (activity_op[activity] != 0) wait_for_op(activity_op[activity], 1000);
      idle(activity == 5 ? 30 : $urandom_range(activity == 3 ? 200 : 12, 1));
      if (trial % 4 == 1) write_reg(CTRL, 1, 4'hF, OKAY);
      if (trial % 4 == 2) write_reg(INJECT, 32'h0000_0730, 4'hF, OKAY);
      pick_fraction();
      ready_before = host_in_ready;
      fork
        core_reset(low, FOLLOW_ABSORB);
        begin
          // an access caught by the reset or held through it, then one held through it
          longint held_edge = -1;
          if (split_write) begin
            // address before the window, data held through it
            idle($urandom_range(2));
            axi_sync();
            axi_write(CTRL, 1, 4'hF, split_response, 0, 6);
            if (split_response !== OKAY && split_response !== SLVERR) fail("write around a reset not answered");
          end else if (access) begin
            idle($urandom_range(2));
            axi_sync();
            axi_read(trial % 3 == 0 ? ID : DONE_COUNT, data, response);
            held_edge = ar_edge;
            if (response === OKAY && trial % 3 == 0 && data !== ID_VALUE)
              fail($sformatf("ID read around a reset gave %h", data));
            if (response !== OKAY && response !== SLVERR) fail("access around a reset not answered");
          end
          wait (core_resets > resets);
          wait (edge_count >= core_fall + 7);
          if (core_rise < 0 || edge_count < core_rise + 5) begin
            axi_sync();
            axi_read(DONE_COUNT, data, response);
            if (response !== OKAY) fail("first access after the reset not OKAY");
            held_edge = ar_edge;
          end
          if (held_edge > first_axi_edge(core_fall + 4) && held_edge != first_axi_edge(core_rise + 6) + 2)
            fail($sformatf("access held through the reset accepted at edge %0d, release at %0d, expected at %0d",
                           held_edge, core_rise + 5, first_axi_edge(core_rise + 6) + 2));
        end
        begin
          // the edge at which the reset acts, seen from an idle unit or a fatal one
          wait (core_resets > resets);
          repeat (4) begin
            @(negedge clk);
            if (activity == 0 && ready_before && trial % 4 != 1 && !host_in_ready)
              fail("host_in_ready fell before the 5th edge after rst_n fell");
            if (activity == 5 && !mc_error_fatal) fail("mc_error_fatal fell before the 5th edge after rst_n fell");
          end
        end
      join
      out_mode = 0;
      in_gaps = 0;
      while (edge_count < core_rise + 6) step();
      if (last_command_edge != core_rise + 6) fail("command not accepted in the first cycle after release");
      if (split_write) begin
        check_reg(CTRL, split_response === OKAY ? 1 : 0, '1);
        write_reg(CTRL, 0, 4'hF, OKAY);
      end
      push_squeeze(BEAT_ABC_SHAKE128, 2);
      wait_idle(1000);
      check_reset_values(1);
      check_counters();
      if (trial % 6 == 5) begin
        push_unload(7, KEM_B);
        wait_idle(400);
      end
    end
  endtask

  // axi slave reset in the middle of each kind of access
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [2:0] response;
    logic [31:0] inject_value = 0;
    for (int trial = 0; trial < axi_reset_trials; trial++) begin
      int activity = trial % 6;
      int low = trial % 3 == 0 ? 8 + 2 * $urandom_range(2) : 8;
      logic [31:0] value = ($urandom & 32'h0000_0730);
      bit completed = 0;
      bit response_pending = activity == 2 || activity == 3;
      if (trial % 4 == 3) begin
        push_load(1, DSA_A, 1);
        in_queue.push_back(command(NTT, 1, 1, 0, 2, 5));
        push_unload(2, DSA_A_NTT);
      end
      pick_fraction();
      fork
        begin
          axi_sync();
          case (activity)
            1: begin
              axi_write(INJECT, value, 4'hF, response, 0, 0);
              completed = response === OKAY;
            end
            2: begin
              axi_ready_mode = 3;
              axi_write(INJECT, value, 4'hF, response, 0, 0);
            end
            3: begin
              axi_ready_mode = 3;
              axi_read(ID, data, response);
            end
            4: axi_write(INJECT, value, 4'hF, response, 0, 6);
            5: begin
              axi_write(INJECT, value, 4'hF, response, 0, 0);
              completed = response === OKAY;
              axi_read(ID, data, response);
            end
            default: ;
          endcase
        end
        begin
          int guard = 0;
          while (response_pending && !s_axi_bvalid && !s_axi_rvalid && guard < 40) begin
            step();
            guard++;
          end
          if (guard >= 40) fail("no response offered to a master holding its ready low");
          idle($urandom_range(6, 1));
          if (response_pending && !s_axi_bvalid && !s_axi_rvalid) fail("response withdrawn before the axi reset");
          axi_reset(low);
        end
        begin
          // a pending response stays up to the 2nd axi_clk edge after the fall
          wait (s_axi_aresetn == 0);
          if (response_pending) begin
            do @(negedge clk); while (axi_edge_count < axi_fall + 1);
            if (!s_axi_bvalid && !s_axi_rvalid) fail("axi reset acted before the 2nd axi_clk edge");
          end
        end
      join
      axi_ready_mode = trial % 3;
      if (completed) inject_value = value;

      // first access at the first edge after the release
      axi_read(ID, data, response);
      if (response !== OKAY || data !== ID_VALUE) fail("first read after the axi reset failed");
      if (ar_axi_edge != axi_rise + 3)
        fail($sformatf("first access after the axi reset accepted at axi edge %0d, expected %0d", ar_axi_edge,
                       axi_rise + 3));
      read_reg(INJECT, data);
      if (completed && (data & INJECT_FIELDS) != value)
        fail($sformatf("INJECT %h after an answered write of %h and an axi reset", data, value));
      if (activity != 1 && activity != 5 && (data & INJECT_FIELDS) != value && (data & INJECT_FIELDS) != inject_value)
        fail($sformatf("INJECT %h after a write of %h cut by an axi reset", data, value));
      inject_value = data & INJECT_FIELDS;
      wait_idle(2000);
      check_counters();
      axi_ready_mode = 0;
    end
    write_reg(INJECT, 0, 4'hF, OKAY);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [2:0] response;
    push_load(7, DSA_B, 1);
    wait_idle(400);
    for (int trial = 0; trial < both_reset_trials; trial++) begin
      int activity = trial % 6;
      int apart = $urandom_range(6);
      out_mode = trial % 3;
      reset_activity(activity, trial / 6);
      idle($urandom_range(activity == 0 ? 4 : 120, 1));
      pick_fraction();
      fork
        core_reset(8, FOLLOW_ABSORB);
        begin
          if (trial % 2) idle(apart);
          axi_reset(8 + 2 * (trial % 2));
        end
        begin
          axi_sync();
          axi_read(ID, data, response);
        end
      join
      out_mode = 0;
      in_gaps = 0;
      while (edge_count < core_rise + 6) step();
      if (last_command_edge != core_rise + 6) fail("command not accepted in the first cycle after release");
      axi_ready_mode = trial % 3;
      axi_read(ID, data, response);
      if (response !== OKAY || data !== ID_VALUE) fail("first read after both resets failed");
      axi_ready_mode = 0;
      push_squeeze(BEAT_ABC_SHAKE128, 2);
      wait_idle(1000);
      check_reset_values(1);
      check_counters();
    end
    push_unload(7, DSA_B);
    wait_idle(400);
  endtask

  task automatic test_thru();
    push_load(0, KEM_A, 0);
    in_queue.push_back(command(NTT, 0, 0, 0, 4, 1));
    push_unload(4, KEM_A_NTT);
    idle(100);
    pick_fraction();
    core_reset(8, FOLLOW_NONE);
    idle(20);
    axi_reset(8);
    idle(20);
    fork
      core_reset(10, FOLLOW_NONE);
      axi_reset(10);
    join
    push_load(0, KEM_A, 0);
    in_queue.push_back(command(NTT, 0, 0, 0, 4, 1));
    push_unload(4, KEM_A_NTT);
    wait_idle(2000);
  endtask

  // watchdog
  initial begin
    wait (period > 0);
    #(period * WATCHDOG_CYCLES);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8333;
    trace = $test$plusargs("trace");
    skew = period / 10;
    void'($urandom(seed));
    for (int i = 0; i < POLY_LIMIT * 256; i++) poly_mem[i] = '0;
    for (int i = 0; i < BEAT_LIMIT; i++) beat_mem[i] = '0;
    $readmemh("tests/cases/poly.hex", poly_mem);
    $readmemh("tests/cases/beats.hex", beat_mem);
    if (poly_mem[KEM_A * 256] == 0 && poly_mem[KEM_A * 256 + 1] == 0) fail("tests/cases/poly.hex not read");
    axi_clk_en = 1'($urandom_range(1));

    fork
      forever #(period / 2) clk = ~clk;
    join_none

    // both resets from the start, released apart
    repeat (10) @(posedge clk);
    #(0.3 * period);
    s_axi_aresetn = 1;
    axi_rise = axi_edge_count;
    repeat (2) @(posedge clk);
    #(0.6 * period);
    rst_n = 1;
    core_rise = edge_count;
    while (axi_edge_count < axi_rise + 2) step();
    m_reset = 0;
    wait (edge_count >= core_rise + 5);
    step();
    check_reg(ID, ID_VALUE, '1);

    // each test part runs as a process of its own, since the simulator inlines tasks and builds one large
    // function slowly. a run may name several tests, separated by commas, which run in turn, since sign-off takes
    // twelve runs at most
    begin
      string tests;
      int comma;
      tests = test_name;
      do begin
        comma = 0;
        while (comma < tests.len() && tests.getc(comma) != ",") comma++;
        test_name = tests.substr(0, comma - 1);
        tests = comma < tests.len() ? tests.substr(comma + 1, tests.len() - 1) : "";
        case (test_name)
          "ntt", "mul", "hash": fork test_scripts(test_name); join
          "workload": fork test_workload(); join
          "ready": fork test_ready(); join
          "axi": fork test_axi(); join
          "inject": fork test_inject(); join
          "mask": fork test_mask(); join
          "reset_core": fork test_reset_core(); join
          "reset_axi": fork test_reset_axi(); join
          "reset_both": fork test_reset_both(); join
          "illegal": fork test_illegal(); join
          "thru": fork test_thru(); join
          default: fail({"unknown test '", test_name, "'"});
        endcase
      end while (tests != "");
    end

    idle(20);
    if (in_queue.size() != 0 || out_expect.size() != 0)
      fail($sformatf("run ended with %0d beats unsent and %0d results missing", in_queue.size(), out_expect.size()));
    if (ntt_timed > 0) $display("FIGURE ntt_cycles %0d", ntt_max);
    if (failures > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end
endmodule
