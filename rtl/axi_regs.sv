module axi_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_phase,
  input  logic        rst_core,
  input  logic        rst_core_window,
  input  logic        rst_axi,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        ctrl_pause,
  output logic        ctrl_pause_next,
  output logic        ctrl_mask_recovered,
  output logic [1:0]  inject_kind,
  output logic        inject_every,
  output logic [1:0]  inject_bfu,
  output logic [2:0]  inject_bank,
  input  logic        inject_taken,
  input  logic        status_busy,
  input  logic        status_fatal,
  input  logic        status_hash_output,
  input  logic        status_idle,
  input  logic        cmd_accept,
  input  logic        event_done,
  input  logic        event_recovered,
  input  logic        event_fatal,
  input  logic        error_valid,
  input  logic        error_fatal,
  input  logic [3:0]  error_cause,
  input  logic [3:0]  error_opcode,
  input  logic [3:0]  error_unit,
  input  logic [7:0]  error_pass
);

  localparam logic [9:0]  WORD_ID = 10'd0;
  localparam logic [9:0]  WORD_CTRL = 10'd1;
  localparam logic [9:0]  WORD_STATUS = 10'd2;
  localparam logic [9:0]  WORD_EVENTS = 10'd3;
  localparam logic [9:0]  WORD_ERR_LOG = 10'd4;
  localparam logic [9:0]  WORD_INJECT = 10'd5;
  localparam logic [9:0]  WORD_DONE_COUNT = 10'd6;
  localparam logic [9:0]  WORD_RECOVERED_COUNT = 10'd7;
  localparam logic [9:0]  WORD_LAST_CYCLES = 10'd8;
  localparam logic [31:0] ID_VALUE = 32'h435A_4E02;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic        ready_blocked;
  logic        core_blocked_q;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        ar_fire;
  logic        r_fire;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        write_lost_q;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        write_perform;
  logic        write_ctrl;
  logic        write_events;
  logic        write_err_log;
  logic        write_inject;
  logic        write_allowed;
  logic [1:0]  write_response;
  logic        write_strobe;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_error;

  logic        ctrl_pause_q;
  logic        ctrl_mask_q;
  logic        ctrl_mask_next;
  logic [2:0]  events_q;
  logic [2:0]  events_clear;
  logic [2:0]  events_set;
  logic        err_valid_q;
  logic        err_fatal_q;
  logic        err_current_q;
  logic [3:0]  err_cause_q;
  logic [3:0]  err_opcode_q;
  logic [3:0]  err_unit_q;
  logic [7:0]  err_pass_q;
  logic        err_log_clear;
  logic        err_log_take;
  logic        err_log_repeat;
  logic [31:0] err_log_value;
  logic [1:0]  inject_kind_q;
  logic        inject_every_q;
  logic [1:0]  inject_bfu_q;
  logic [2:0]  inject_bank_q;
  logic        inject_low_write;
  logic        inject_high_write;
  logic        inject_used;
  logic [31:0] done_count_q;
  logic [31:0] recovered_count_q;
  logic [31:0] last_cycles_q;
  logic [31:0] command_cycles_q;
  logic        command_running_q;
  logic [31:0] command_elapsed;

  // handshakes. the ready registers reset high and the port gate holds them low in reset.
  // the clk-domain window is sampled on axi_clk so that no axi output moves between axi_clk edges
  always_ff @(posedge axi_clk)
    core_blocked_q <= rst_core_window;

  assign ready_blocked = rst_axi || core_blocked_q;

  assign s_axi_awready = aw_ready_q && !ready_blocked;
  assign s_axi_wready = w_ready_q && !ready_blocked;
  assign s_axi_arready = ar_ready_q && !ready_blocked;
  assign s_axi_bvalid = b_valid_q && !rst_axi;
  assign s_axi_bresp = b_resp_q;
  assign s_axi_rvalid = r_valid_q && !rst_axi;
  assign s_axi_rdata = r_data_q;
  assign s_axi_rresp = r_resp_q;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign b_fire = s_axi_bvalid && s_axi_bready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign r_fire = s_axi_rvalid && s_axi_rready;

  // write address and data, held until both are in
  assign write_perform = aw_held_q && w_held_q;

  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      aw_held_q <= 1'b0;
    else if (write_perform)
      aw_held_q <= 1'b0;
    else if (aw_fire)
      aw_held_q <= 1'b1;
  end

  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      w_held_q <= 1'b0;
    else if (write_perform)
      w_held_q <= 1'b0;
    else if (w_fire)
      w_held_q <= 1'b1;
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire)
      aw_word_q <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge axi_clk) begin
    if (w_fire) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // a held write that sees the core reset is answered without effect
  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      write_lost_q <= 1'b0;
    else if (write_perform)
      write_lost_q <= 1'b0;
    else if (rst_core && (aw_held_q || w_held_q))
      write_lost_q <= 1'b1;
  end

  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      aw_ready_q <= 1'b1;
    else if (write_perform || aw_fire)
      aw_ready_q <= 1'b0;
    else if (b_fire)
      aw_ready_q <= 1'b1;
  end

  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      w_ready_q <= 1'b1;
    else if (write_perform || w_fire)
      w_ready_q <= 1'b0;
    else if (b_fire)
      w_ready_q <= 1'b1;
  end

  // write response
  assign write_ctrl = aw_word_q == WORD_CTRL;
  assign write_events = aw_word_q == WORD_EVENTS;
  assign write_err_log = aw_word_q == WORD_ERR_LOG;
  assign write_inject = aw_word_q == WORD_INJECT;
  assign write_allowed = write_ctrl || write_events || write_err_log || write_inject;

  assign write_response = (write_lost_q || rst_core || !write_allowed) ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      b_valid_q <= 1'b0;
    else if (write_perform)
      b_valid_q <= 1'b1;
    else if (s_axi_bready)
      b_valid_q <= 1'b0;
  end

  always_ff @(posedge axi_clk) begin
    if (write_perform)
      b_resp_q <= write_response;
  end

  // read, sampled from the clk registers at the accepting edge
  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      ar_ready_q <= 1'b1;
    else if (ar_fire)
      ar_ready_q <= 1'b0;
    else if (r_fire)
      ar_ready_q <= 1'b1;
  end

  always_ff @(posedge axi_clk) begin
    if (rst_axi)
      r_valid_q <= 1'b0;
    else if (ar_fire)
      r_valid_q <= 1'b1;
    else if (s_axi_rready)
      r_valid_q <= 1'b0;
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      r_data_q <= read_data;
      r_resp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign err_log_value = {err_valid_q, err_fatal_q, 2'b00, err_cause_q, err_opcode_q, err_unit_q, err_pass_q, 8'h00};

  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID:
        read_data = ID_VALUE;
      WORD_CTRL:
        read_data = {30'd0, ctrl_mask_q, ctrl_pause_q};
      WORD_STATUS:
        read_data = {28'd0, ctrl_pause_q && status_idle, status_hash_output, status_fatal, status_busy};
      WORD_EVENTS:
        read_data = {29'd0, events_q};
      WORD_ERR_LOG:
        read_data = err_valid_q ? err_log_value : 32'd0;
      WORD_INJECT:
        read_data = {21'd0, inject_bank_q, 2'b00, inject_bfu_q, 1'b0, inject_every_q, inject_kind_q};
      WORD_DONE_COUNT:
        read_data = done_count_q;
      WORD_RECOVERED_COUNT:
        read_data = recovered_count_q;
      WORD_LAST_CYCLES:
        read_data = last_cycles_q;
      default:
        read_error = 1'b1;
    endcase
  end

  // one clk-cycle write strobe, in the cycle that ends at the next axi_clk edge
  assign write_strobe = write_perform && !write_lost_q && axi_phase;

  // control
  always_comb begin
    if (rst_core)
      ctrl_pause_next = 1'b0;
    else if (write_strobe && write_ctrl && w_strb_q[0])
      ctrl_pause_next = w_data_q[0];
    else
      ctrl_pause_next = ctrl_pause_q;
  end

  always_ff @(posedge clk)
    ctrl_pause_q <= ctrl_pause_next;

  assign ctrl_pause = ctrl_pause_q;

  always_comb begin
    if (rst_core)
      ctrl_mask_next = 1'b0;
    else if (write_strobe && write_ctrl && w_strb_q[0])
      ctrl_mask_next = w_data_q[1];
    else
      ctrl_mask_next = ctrl_mask_q;
  end

  always_ff @(posedge clk)
    ctrl_mask_q <= ctrl_mask_next;

  assign ctrl_mask_recovered = ctrl_mask_q;

  // events, set wins over clear
  assign events_set = {event_fatal, event_recovered, event_done};
  assign events_clear = (write_strobe && write_events && w_strb_q[0]) ? w_data_q[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst_core)
      events_q <= 3'd0;
    else
      events_q <= (events_q & ~events_clear) | events_set;
  end

  // error log
  assign err_log_clear = write_strobe && write_err_log && (|w_strb_q);
  assign err_log_take = error_valid && (!err_valid_q || err_log_clear);
  assign err_log_repeat = error_valid && error_fatal && err_current_q && (error_pass == err_pass_q);

  always_ff @(posedge clk) begin
    if (rst_core)
      err_valid_q <= 1'b0;
    else if (err_log_take)
      err_valid_q <= 1'b1;
    else if (err_log_clear)
      err_valid_q <= 1'b0;
  end

  // a second failure of the logged pass marks the logged error fatal
  always_ff @(posedge clk) begin
    if (rst_core)
      err_fatal_q <= 1'b0;
    else if (err_log_take)
      err_fatal_q <= error_fatal;
    else if (err_log_repeat)
      err_fatal_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_core)
      err_current_q <= 1'b0;
    else if (err_log_take)
      err_current_q <= 1'b1;
    else if (err_log_clear || cmd_accept)
      err_current_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (err_log_take) begin
      err_cause_q <= error_cause;
      err_opcode_q <= error_opcode;
      err_unit_q <= error_unit;
      err_pass_q <= error_pass;
    end
  end

  // error injection
  assign inject_low_write = write_strobe && write_inject && w_strb_q[0];
  assign inject_high_write = write_strobe && write_inject && w_strb_q[1];
  assign inject_used = inject_taken && !inject_every_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      inject_kind_q <= 2'd0;
      inject_every_q <= 1'b0;
      inject_bfu_q <= 2'd0;
    end else if (inject_low_write) begin
      inject_kind_q <= w_data_q[1:0];
      inject_every_q <= w_data_q[2];
      inject_bfu_q <= w_data_q[5:4];
    end else if (inject_used) begin
      inject_kind_q <= 2'd0;
      inject_every_q <= 1'b0;
      inject_bfu_q <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core)
      inject_bank_q <= 3'd0;
    else if (inject_high_write)
      inject_bank_q <= w_data_q[10:8];
    else if (inject_used)
      inject_bank_q <= 3'd0;
  end

  assign inject_kind = inject_kind_q;
  assign inject_every = inject_every_q;
  assign inject_bfu = inject_bfu_q;
  assign inject_bank = inject_bank_q;

  // counters
  always_ff @(posedge clk) begin
    if (rst_core)
      done_count_q <= 32'd0;
    else if (event_done)
      done_count_q <= done_count_q + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_core)
      recovered_count_q <= 32'd0;
    else if (event_recovered)
      recovered_count_q <= recovered_count_q + 32'd1;
  end

  // command length, from the accepting cycle to the done cycle
  always_ff @(posedge clk) begin
    if (rst_core)
      command_running_q <= 1'b0;
    else if (cmd_accept)
      command_running_q <= command_running_q || !event_done;
    else if (event_done)
      command_running_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_accept)
      command_cycles_q <= 32'd1;
    else if (command_running_q && (command_cycles_q != 32'hFFFF_FFFF))
      command_cycles_q <= command_cycles_q + 32'd1;
  end

  // a command that completes in its accepting cycle counts 0
  assign command_elapsed = command_running_q ? command_cycles_q : 32'd0;

  always_ff @(posedge clk) begin
    if (rst_core)
      last_cycles_q <= 32'd0;
    else if (event_done)
      last_cycles_q <= command_elapsed;
  end

endmodule
