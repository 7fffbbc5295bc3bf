module cozad_ntt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         s_axi_aresetn,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [127:0] host_out_data,
  output logic         mc_done,
  output logic         mc_error_recovered,
  output logic         mc_error_fatal,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic [295:0] l2_in,
  output logic [295:0] l2_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic         axi_clk;
  logic         axi_phase;
  logic         rst_core;
  logic         rst_core_window;
  logic         rst_axi;

  // registers
  logic         ctrl_pause;
  logic         ctrl_pause_next;
  logic         ctrl_mask_recovered;
  logic [1:0]   inject_kind;
  logic         inject_every;
  logic [1:0]   inject_bfu;
  logic [2:0]   inject_bank;
  logic         inject_taken;
  logic         status_busy;
  logic         status_fatal;
  logic         status_hash_output;
  logic         status_idle;
  logic         cmd_accept;
  logic         event_done;
  logic         event_recovered;
  logic         event_fatal;
  logic         error_valid;
  logic         error_fatal;
  logic [3:0]   error_cause;
  logic [3:0]   error_opcode;
  logic [3:0]   error_unit;
  logic [7:0]   error_pass;

  // host streams
  logic         command_open;
  logic         command_transfer;
  logic         data_transfer;
  logic         data_grant;
  logic [12:0]  data_count;
  logic         range_check;
  logic         q_sel;
  logic         close;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_bad;
  logic         head_pop;
  logic         source_valid;
  logic         source_last;
  logic         source_squeeze;
  logic         source_ready;
  logic         last_sent;
  logic [127:0] unload_beat;

  // banks and crossbar
  logic [3:0]   read_enable;
  logic         read_group;
  logic [7:0]   read_offset;
  logic [27:0]  read_row;
  logic [7:0]   bank_rd_enable;
  logic [55:0]  bank_rd_row;
  logic [367:0] bank_rd_word;
  logic [7:0]   bank_checking;
  logic [7:0]   bank_inject;
  logic [7:0]   bank_error;
  logic [7:0]   bank_wr_enable;
  logic [55:0]  bank_wr_row;
  logic [367:0] bank_wr_word;
  logic         operand_group;
  logic [7:0]   operand_offset;
  logic         operand_a_zero;
  logic         operand_a_pair;
  logic [1:0]   operand_b_select;
  logic         operand_z_data;
  logic         operand_valid;
  logic [3:0]   operand_inject;
  logic [3:0]   write_enable;
  logic         write_group;
  logic [7:0]   write_offset;
  logic [27:0]  write_row;
  logic [4:0]   write_pattern;

  // butterflies and twiddles
  logic [7:0]   lane_mode;
  logic         lane_in_valid;
  logic [91:0]  lane_a;
  logic [91:0]  lane_b;
  logic [91:0]  lane_z;
  logic [3:0]   lane_inject;
  logic [91:0]  lane_x;
  logic [91:0]  lane_y;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_error;
  logic [91:0]  pair_product;
  logic [31:0]  twiddle_index;
  logic [3:0]   twiddle_negate;
  logic [91:0]  zeta;

  // hash and sampling
  logic         keccak_init;
  logic         keccak_shake256;
  logic         keccak_in_valid;
  logic         keccak_in_ready;
  logic [4:0]   keccak_in_bytes;
  logic         keccak_in_last;
  logic         keccak_out_valid;
  logic         keccak_out_ready;
  logic [127:0] keccak_out_data;
  logic         keccak_busy;
  logic         keccak_squeezing;
  logic         sampler_start;
  logic         sampler_in_valid;
  logic         sampler_in_ready;
  logic         sampler_wr_valid;
  logic [6:0]   sampler_wr_index;
  logic [45:0]  sampler_wr_data;
  logic         sampler_done;
  logic         sampler_busy;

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

  host_if u_host (
    .clk              (clk),
    .rst              (rst_core),
    .host_in_valid    (host_in_valid),
    .host_in_ready    (host_in_ready),
    .host_in_data     (host_in_data),
    .host_out_valid   (host_out_valid),
    .host_out_ready   (host_out_ready),
    .host_out_data    (host_out_data),
    .command_open     (command_open),
    .pause_next       (ctrl_pause_next),
    .data_grant       (data_grant),
    .data_count       (data_count),
    .range_check      (range_check),
    .q_sel            (q_sel),
    .close            (close),
    .command_transfer (command_transfer),
    .data_transfer    (data_transfer),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_bad         (head_bad),
    .head_pop         (head_pop),
    .source_valid     (source_valid),
    .source_last      (source_last),
    .source_squeeze   (source_squeeze),
    .unload_beat      (unload_beat),
    .squeeze_beat     (keccak_out_data),
    .source_ready     (source_ready),
    .last_sent        (last_sent)
  );

  seq u_seq (
    .clk                (clk),
    .rst                (rst_core),
    .ctrl_pause         (ctrl_pause),
    .ctrl_mask_recovered (ctrl_mask_recovered),
    .inject_kind        (inject_kind),
    .inject_every       (inject_every),
    .inject_bfu         (inject_bfu),
    .inject_bank        (inject_bank),
    .inject_taken       (inject_taken),
    .command_transfer   (command_transfer),
    .command_open       (command_open),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_bad           (head_bad),
    .head_pop           (head_pop),
    .data_transfer      (data_transfer),
    .data_grant         (data_grant),
    .data_count         (data_count),
    .range_check        (range_check),
    .q_sel              (q_sel),
    .close              (close),
    .source_valid       (source_valid),
    .source_last        (source_last),
    .source_squeeze     (source_squeeze),
    .source_ready       (source_ready),
    .last_sent          (last_sent),
    .read_enable        (read_enable),
    .read_group         (read_group),
    .read_offset        (read_offset),
    .read_row           (read_row),
    .bank_error         (bank_error),
    .bank_checking      (bank_checking),
    .bank_inject        (bank_inject),
    .operand_group      (operand_group),
    .operand_offset     (operand_offset),
    .operand_a_zero     (operand_a_zero),
    .operand_a_pair     (operand_a_pair),
    .operand_b_select   (operand_b_select),
    .operand_z_data     (operand_z_data),
    .operand_valid      (operand_valid),
    .operand_inject     (operand_inject),
    .lane_mode          (lane_mode),
    .twiddle_index      (twiddle_index),
    .twiddle_negate     (twiddle_negate),
    .lane_valid         (lane_valid),
    .lane_error         (lane_error),
    .write_enable       (write_enable),
    .write_group        (write_group),
    .write_offset       (write_offset),
    .write_row          (write_row),
    .write_pattern      (write_pattern),
    .keccak_init        (keccak_init),
    .keccak_shake256    (keccak_shake256),
    .keccak_in_valid    (keccak_in_valid),
    .keccak_in_ready    (keccak_in_ready),
    .keccak_in_bytes    (keccak_in_bytes),
    .keccak_in_last     (keccak_in_last),
    .keccak_out_valid   (keccak_out_valid),
    .keccak_out_ready   (keccak_out_ready),
    .keccak_squeezing   (keccak_squeezing),
    .sampler_start      (sampler_start),
    .sampler_in_valid   (sampler_in_valid),
    .sampler_in_ready   (sampler_in_ready),
    .sampler_wr_valid   (sampler_wr_valid),
    .sampler_wr_index   (sampler_wr_index),
    .mc_done            (mc_done),
    .mc_error_recovered (mc_error_recovered),
    .mc_error_fatal     (mc_error_fatal),
    .cmd_accept         (cmd_accept),
    .status_busy        (status_busy),
    .status_fatal       (status_fatal),
    .status_hash_output (status_hash_output),
    .status_idle        (status_idle),
    .event_done         (event_done),
    .event_recovered    (event_recovered),
    .event_fatal        (event_fatal),
    .error_valid        (error_valid),
    .error_fatal        (error_fatal),
    .error_cause        (error_cause),
    .error_opcode       (error_opcode),
    .error_unit         (error_unit),
    .error_pass         (error_pass)
  );

  keccak u_keccak (
    .clk           (clk),
    .rst           (rst_core),
    .init          (keccak_init),
    .init_shake256 (keccak_shake256),
    .in_valid      (keccak_in_valid),
    .in_ready      (keccak_in_ready),
    .in_data       (head_data),
    .in_bytes      (keccak_in_bytes),
    .in_last       (keccak_in_last),
    .out_valid     (keccak_out_valid),
    .out_ready     (keccak_out_ready),
    .out_data      (keccak_out_data),
    .busy          (keccak_busy),
    .squeezing     (keccak_squeezing)
  );

  sampler u_sampler (
    .clk      (clk),
    .rst      (rst_core),
    .start    (sampler_start),
    .q_sel    (q_sel),
    .in_valid (sampler_in_valid),
    .in_ready (sampler_in_ready),
    .in_data  (keccak_out_data),
    .wr_valid (sampler_wr_valid),
    .wr_index (sampler_wr_index),
    .wr_data  (sampler_wr_data),
    .done     (sampler_done),
    .busy     (sampler_busy)
  );

  genvar p;
  generate
    for (p = 0; p < 4; p++) begin : lanes
      bfu u_bfu (
        .clk              (clk),
        .rst              (rst_core),
        .in_valid         (lane_in_valid),
        .in_mode          (lane_mode[2*p +: 2]),
        .in_q_sel         (q_sel),
        .in_a             (lane_a[23*p +: 23]),
        .in_b             (lane_b[23*p +: 23]),
        .in_z             (lane_z[23*p +: 23]),
        .in_inject        (lane_inject[p]),
        .pair_product_in  (pair_product[23*(p & 2) +: 23] & {23{p % 2 == 1}}),
        .pair_product_out (pair_product[23*p +: 23]),
        .out_valid        (lane_valid[p]),
        .out_x            (lane_x[23*p +: 23]),
        .out_y            (lane_y[23*p +: 23]),
        .out_error        (lane_error[p])
      );
    end
  endgenerate

  twiddle_rom u_rom (
    .clk       (clk),
    .q_sel     (q_sel),
    .rd_index  (twiddle_index),
    .rd_negate (twiddle_negate),
    .zeta      (zeta)
  );

  bank_xbar u_xbar (
    .clk              (clk),
    .rst              (rst_core),
    .read_enable      (read_enable),
    .read_group       (read_group),
    .read_offset      (read_offset),
    .read_row         (read_row),
    .bank_rd_enable   (bank_rd_enable),
    .bank_rd_row      (bank_rd_row),
    .bank_rd_word     (bank_rd_word),
    .operand_group    (operand_group),
    .operand_offset   (operand_offset),
    .operand_a_zero   (operand_a_zero),
    .operand_a_pair   (operand_a_pair),
    .operand_b_select (operand_b_select),
    .operand_z_data   (operand_z_data),
    .operand_valid    (operand_valid),
    .operand_inject   (operand_inject),
    .zeta             (zeta),
    .lane_in_valid    (lane_in_valid),
    .lane_a           (lane_a),
    .lane_b           (lane_b),
    .lane_z           (lane_z),
    .lane_inject      (lane_inject),
    .unload_beat      (unload_beat),
    .lane_x           (lane_x),
    .lane_y           (lane_y),
    .write_enable     (write_enable),
    .write_group      (write_group),
    .write_offset     (write_offset),
    .write_row        (write_row),
    .write_pattern    (write_pattern),
    .load_beat        (head_data),
    .sample_valid     (sampler_wr_valid),
    .sample_word      (sampler_wr_data),
    .bank_wr_enable   (bank_wr_enable),
    .bank_wr_row      (bank_wr_row),
    .bank_wr_word     (bank_wr_word)
  );

  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : banks
      bank u_bank (
        .clk         (clk),
        .rst         (rst_core),
        .rd_enable   (bank_rd_enable[k]),
        .rd_row      (bank_rd_row[7*k +: 7]),
        .rd_word     (bank_rd_word[46*k +: 46]),
        .rd_checking (bank_checking[k]),
        .rd_inject   (bank_inject[k]),
        .rd_error    (bank_error[k]),
        .wr_enable   (bank_wr_enable[k]),
        .wr_row      (bank_wr_row[7*k +: 7]),
        .wr_word     (bank_wr_word[46*k +: 46])
      );
    end
  endgenerate

  axi_regs u_axi (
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
    .ctrl_pause_next    (ctrl_pause_next),
    .ctrl_mask_recovered (ctrl_mask_recovered),
    .inject_kind        (inject_kind),
    .inject_every       (inject_every),
    .inject_bfu         (inject_bfu),
    .inject_bank        (inject_bank),
    .inject_taken       (inject_taken),
    .status_busy        (status_busy),
    .status_fatal       (status_fatal),
    .status_hash_output (status_hash_output),
    .status_idle        (status_idle),
    .cmd_accept         (cmd_accept),
    .event_done         (event_done),
    .event_recovered    (event_recovered),
    .event_fatal        (event_fatal),
    .error_valid        (error_valid),
    .error_fatal        (error_fatal),
    .error_cause        (error_cause),
    .error_opcode       (error_opcode),
    .error_unit         (error_unit),
    .error_pass         (error_pass)
  );

  l2_thru u_l2 (
    .clk    (clk),
    .l2_in  (l2_in),
    .l2_out (l2_out)
  );

  // chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
