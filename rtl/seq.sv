module seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         ctrl_pause,
  input  logic         ctrl_mask_recovered,
  input  logic [1:0]   inject_kind,
  input  logic         inject_every,
  input  logic [1:0]   inject_bfu,
  input  logic [2:0]   inject_bank,
  output logic         inject_taken,
  input  logic         command_transfer,
  output logic         command_open,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_bad,
  output logic         head_pop,
  input  logic         data_transfer,
  output logic         data_grant,
  output logic [12:0]  data_count,
  output logic         range_check,
  output logic         q_sel,
  output logic         close,
  output logic         source_valid,
  output logic         source_last,
  output logic         source_squeeze,
  input  logic         source_ready,
  input  logic         last_sent,
  output logic [3:0]   read_enable,
  output logic         read_group,
  output logic [7:0]   read_offset,
  output logic [27:0]  read_row,
  input  logic [7:0]   bank_error,
  input  logic [7:0]   bank_checking,
  output logic [7:0]   bank_inject,
  output logic         operand_group,
  output logic [7:0]   operand_offset,
  output logic         operand_a_zero,
  output logic         operand_a_pair,
  output logic [1:0]   operand_b_select,
  output logic         operand_z_data,
  output logic         operand_valid,
  output logic [3:0]   operand_inject,
  output logic [7:0]   lane_mode,
  output logic [31:0]  twiddle_index,
  output logic [3:0]   twiddle_negate,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_error,
  output logic [3:0]   write_enable,
  output logic         write_group,
  output logic [7:0]   write_offset,
  output logic [27:0]  write_row,
  output logic [4:0]   write_pattern,
  output logic         keccak_init,
  output logic         keccak_shake256,
  output logic         keccak_in_valid,
  input  logic         keccak_in_ready,
  output logic [4:0]   keccak_in_bytes,
  output logic         keccak_in_last,
  input  logic         keccak_out_valid,
  output logic         keccak_out_ready,
  input  logic         keccak_squeezing,
  output logic         sampler_start,
  output logic         sampler_in_valid,
  input  logic         sampler_in_ready,
  input  logic         sampler_wr_valid,
  input  logic [6:0]   sampler_wr_index,
  output logic         mc_done,
  output logic         mc_error_recovered,
  output logic         mc_error_fatal,
  output logic         cmd_accept,
  output logic         status_busy,
  output logic         status_fatal,
  output logic         status_hash_output,
  output logic         status_idle,
  output logic         event_done,
  output logic         event_recovered,
  output logic         event_fatal,
  output logic         error_valid,
  output logic         error_fatal,
  output logic [3:0]   error_cause,
  output logic [3:0]   error_opcode,
  output logic [3:0]   error_unit,
  output logic [7:0]   error_pass
);

  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_UNLOAD = 4'd2;
  localparam logic [3:0] OP_NTT = 4'd3;
  localparam logic [3:0] OP_INTT = 4'd4;
  localparam logic [3:0] OP_PMUL = 4'd5;
  localparam logic [3:0] OP_BMUL = 4'd6;
  localparam logic [3:0] OP_HASH_INIT = 4'd7;
  localparam logic [3:0] OP_HASH_ABSORB = 4'd8;
  localparam logic [3:0] OP_HASH_SQUEEZE = 4'd9;
  localparam logic [3:0] OP_SAMPLE = 4'd10;

  localparam logic [3:0] CAUSE_RESIDUE = 4'd1;
  localparam logic [3:0] CAUSE_PARITY = 4'd2;
  localparam logic [3:0] CAUSE_ILLEGAL = 4'd3;
  localparam logic [3:0] CAUSE_RANGE = 4'd4;

  // result word layouts
  localparam int WORDS_SPLIT = 0;
  localparam int WORDS_PAIRED = 1;
  localparam int WORDS_BASE_CASE = 2;
  localparam int WORDS_LOAD = 3;
  localparam int WORDS_SAMPLE = 4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_SETUP,
    S_PASS,
    S_OUTPUT,
    S_LOAD,
    S_ABSORB,
    S_ABSORB_END,
    S_SQUEEZE,
    S_SAMPLE,
    S_FLUSH,
    S_FINISH,
    S_FATAL
  } state_t;

  state_t       state_q;
  state_t       state_d;

  // command
  logic [3:0]   op_q;
  logic         modulus_q;
  logic [2:0]   src0_q;
  logic [2:0]   src1_q;
  logic [2:0]   dst_q;
  logic [2:0]   aux_q;
  logic         last_q;
  logic [3:0]   count_tail_q;
  logic [3:0]   head_op;
  logic [15:0]  head_count;
  logic         illegal;

  // hash phase
  logic         hash_ended_q;
  logic         hash_output_q;
  logic         hash_wide_q;

  // pass configuration
  logic [2:0]   config_pass;
  logic [6:0]   next_d1;
  logic [6:0]   next_d2;
  logic [3:0]   next_read_en;
  logic [7:0]   next_read_j;
  logic         next_read_group;
  logic [3:0]   next_write_en;
  logic [1:0]   next_write_j;
  logic         next_write_group;
  logic         next_a_zero;
  logic         next_a_pair;
  logic [1:0]   next_b_select;
  logic         next_z_data;
  logic [4:0]   next_write_pattern;
  logic [7:0]   next_mode;
  logic         next_bfu;
  logic         next_unload;
  logic [2:0]   next_tw_b;
  logic         next_tw_inv;
  logic         next_tw_lanes;
  logic         next_tw_negate;
  logic         next_last;
  logic [2:0]   layer_b;
  logic [2:0]   layer_e1;
  logic [2:0]   layer_e2;
  logic         inverse;
  logic         layer_scratch;

  logic [6:0]   cfg_d1;
  logic [6:0]   cfg_d2;
  logic [3:0]   cfg_read_en;
  logic [7:0]   cfg_read_j;
  logic         cfg_read_group;
  logic [3:0]   cfg_write_en;
  logic [1:0]   cfg_write_j;
  logic         cfg_write_group;
  logic         cfg_a_zero;
  logic         cfg_a_pair;
  logic [1:0]   cfg_b_select;
  logic         cfg_z_data;
  logic [4:0]   cfg_write_pattern;
  logic [7:0]   cfg_mode;
  logic         cfg_bfu;
  logic         cfg_unload;
  logic [2:0]   cfg_tw_b;
  logic         cfg_tw_inv;
  logic         cfg_tw_lanes;
  logic         cfg_tw_negate;
  logic         cfg_last;
  logic         load_config;

  // issue and item pipeline
  logic [2:0]   pass_q;
  logic         replay_q;
  logic         replay_d;
  logic [6:0]   issue_word_q;
  logic [6:0]   issue_word_d;
  logic         issue_done_q;
  logic         issue_done_d;
  logic         issue;
  logic [6:0]   skip;
  logic [6:0]   next_word;
  logic [12:0]  valid_q;
  logic [12:0]  valid_d;
  logic [6:0]   word_q [13];
  logic         kill_all;
  logic         kill_front;
  logic         rewind;
  logic         residue_fail;
  logic         parity_fail;
  logic [1:0]   residue_lane;
  logic [2:0]   parity_bank;
  logic [6:0]   read_word [4];
  logic [6:0]   operand_word [4];
  logic [6:0]   twiddle_word [4];
  logic [6:0]   write_word [4];
  logic [6:0]   write_base;
  logic         write_take;
  logic [7:0]   operand_offset_d;
  logic [7:0]   operand_offset_q;
  logic [31:0]  twiddle_index_d;
  logic [31:0]  twiddle_index_q;
  logic [7:0]   tw_top;
  logic [7:0]   tw_field;
  logic [3:0]   write_en_q;
  logic [7:0]   write_offset_d;
  logic [7:0]   write_offset_q;
  logic [27:0]  write_row_d;
  logic [27:0]  write_row_q;
  logic         commit;
  logic         retry_q;
  logic         retry_d;

  // command counters
  logic [6:0]   load_count_q;
  logic [12:0]  absorb_remaining_q;
  logic         absorb_empty_q;
  logic [15:0]  squeeze_remaining_q;
  logic [12:0]  absorb_beats;
  logic         absorb_take;
  logic         squeeze_take;

  // events and error record
  logic         done_d;
  logic         done_q;
  logic         recovered_d;
  logic         recovered_q;
  logic         recovered_line_q;
  logic         fatal_d;
  logic         fatal_q;
  logic         fatal_event_q;
  logic         init_d;
  logic         init_q;
  logic         start_q;
  logic         log_d;
  logic         log_fatal_d;
  logic [3:0]   log_cause_d;
  logic [3:0]   log_opcode_d;
  logic [3:0]   log_unit_d;
  logic [7:0]   log_pass_d;
  logic         error_valid_q;
  logic         error_fatal_q;
  logic [3:0]   error_cause_q;
  logic [3:0]   error_opcode_q;
  logic [3:0]   error_unit_q;
  logic [7:0]   error_pass_q;
  logic         armed_residue;
  logic         armed_parity;
  logic         stage2_live;

  function automatic logic [1:0] bank_pick(input logic [6:0] word);
    return {word[1] ^ word[3] ^ word[5], word[0] ^ word[2] ^ word[4] ^ word[6]};
  endfunction

  function automatic logic [6:0] role(input logic [6:0] base, input logic [1:0] r, input logic [6:0] d1,
                                      input logic [6:0] d2);
    return base ^ (r[0] ? d1 : 7'd0) ^ (r[1] ? d2 : 7'd0);
  endfunction

  // command checks
  assign head_op = head_data[3:0];
  assign head_count = head_data[47:32];
  assign absorb_beats = head_count[15:4] + {12'd0, head_count[3:0] != 4'd0};

  always_comb begin
    illegal = 1'b0;
    case (head_op)
      OP_LOAD,
      OP_UNLOAD,
      OP_HASH_INIT: illegal = 1'b0;
      OP_NTT,
      OP_INTT: illegal = (head_data[18] == head_data[22]) | (head_data[10:8] == head_data[18:16])
                         | (head_data[10:8] == head_data[22:20])
                         | (head_data[10] != (head_data[4] ? head_data[18] : head_data[22]));
      OP_PMUL: illegal = (head_data[10:8] == head_data[14:12]) | (head_data[10] != head_data[14])
                         | (head_data[18] == head_data[10]);
      OP_BMUL: illegal = (head_data[10:8] == head_data[14:12]) | (head_data[10:8] == head_data[22:20])
                         | (head_data[14:12] == head_data[22:20]) | (head_data[10] != head_data[14])
                         | (head_data[10] != head_data[22]) | (head_data[18] == head_data[10]) | head_data[4];
      OP_HASH_ABSORB: illegal = hash_ended_q | (~head_data[25] & (head_data[34:32] != 3'd0));
      OP_HASH_SQUEEZE: illegal = ~hash_output_q;
      OP_SAMPLE: illegal = ~hash_output_q | hash_wide_q;
      default: illegal = 1'b1;
    endcase
  end

  // pass configuration
  always_comb begin
    config_pass = (state_q == S_SETUP) ? 3'd0 : pass_q + 3'd1;
    inverse = op_q == OP_INTT;
    layer_b = inverse ? config_pass + {2'b00, ~modulus_q} : 3'd7 - config_pass;
    layer_e1 = (layer_b == 3'd0) ? 3'd0 : layer_b - 3'd1;
    if (layer_b == 3'd0) begin
      layer_e2 = 3'd1;
    end else if (layer_b == 3'd7) begin
      layer_e2 = 3'd5;
    end else begin
      layer_e2 = (layer_b - 3'd1) ^ 3'd1;
    end

    // the layers alternate between dst and aux and end in dst
    layer_scratch = modulus_q ^ config_pass[0];

    next_d1 = '0;
    next_d2 = '0;
    next_read_en = '0;
    next_read_j = {4{src0_q[1:0]}};
    next_read_group = src0_q[2];
    next_write_en = '0;
    next_write_j = dst_q[1:0];
    next_write_group = dst_q[2];
    next_a_zero = 1'b0;
    next_a_pair = 1'b0;
    next_b_select = 2'd0;
    next_z_data = 1'b0;
    next_write_pattern = '0;
    next_mode = '0;
    next_bfu = 1'b0;
    next_unload = 1'b0;
    next_tw_b = 3'd7;
    next_tw_inv = 1'b0;
    next_tw_lanes = 1'b0;
    next_tw_negate = 1'b0;
    next_last = 1'b1;

    case (op_q)
      OP_LOAD: begin
        next_d1 = 7'd1;
        next_write_en = 4'b0011;
        next_write_pattern[WORDS_LOAD] = 1'b1;
      end
      OP_UNLOAD: begin
        next_d1 = 7'd1;
        next_read_en = 4'b0011;
        next_a_pair = 1'b1;
        next_b_select = 2'd1;
        next_unload = 1'b1;
      end
      OP_NTT,
      OP_INTT: begin
        next_d1 = 7'd1 << layer_e1;
        next_d2 = 7'd1 << layer_e2;
        next_read_en = 4'b1111;
        if (config_pass != 3'd0) begin
          next_read_j = {4{layer_scratch ? dst_q[1:0] : aux_q[1:0]}};
          next_read_group = layer_scratch ? dst_q[2] : aux_q[2];
        end
        next_write_j = layer_scratch ? aux_q[1:0] : dst_q[1:0];
        next_write_group = layer_scratch ? aux_q[2] : dst_q[2];
        next_write_en = 4'b1111;
        next_a_pair = layer_b == 3'd0;
        next_b_select = (layer_b == 3'd0) ? 2'd1 : 2'd0;
        next_write_pattern[WORDS_SPLIT] = layer_b != 3'd0;
        next_write_pattern[WORDS_PAIRED] = layer_b == 3'd0;
        next_mode = inverse ? 8'b01010101 : 8'b00000000;
        next_bfu = 1'b1;
        next_tw_b = layer_b;
        next_tw_inv = inverse;
        next_tw_lanes = layer_b == 3'd0;
        next_last = config_pass == {2'b11, modulus_q};
      end
      OP_PMUL: begin
        next_d2 = ((src0_q[1:0] ^ src1_q[1:0]) == 2'd1) ? 7'd2 : 7'd1;
        next_read_en = 4'b1111;
        next_read_j = {src0_q[1:0], src1_q[1:0], src0_q[1:0], src1_q[1:0]};
        next_write_en = 4'b0101;
        next_a_zero = 1'b1;
        next_z_data = 1'b1;
        next_write_pattern[WORDS_SPLIT] = 1'b1;
        next_bfu = 1'b1;
      end
      OP_BMUL: begin
        next_a_zero = 1'b1;
        next_bfu = 1'b1;
        if (config_pass == 3'd0) begin
          next_d1 = 7'd1;
          next_d2 = 7'd2;
          next_read_en = 4'b1111;
          next_read_j = {4{src1_q[1:0]}};
          next_write_en = 4'b1111;
          next_write_j = aux_q[1:0];
          next_write_group = aux_q[2];
          next_b_select = 2'd1;
          next_write_pattern[WORDS_PAIRED] = 1'b1;
          next_tw_b = 3'd1;
          next_tw_lanes = 1'b1;
          next_tw_negate = 1'b1;
          next_last = 1'b0;
        end else begin
          // role 2 repeats role 0 in the crossbar and is not read again
          next_read_en = 4'b1011;
          next_read_j = {aux_q[1:0], src0_q[1:0], src1_q[1:0], src0_q[1:0]};
          next_write_en = 4'b0001;
          next_b_select = 2'd2;
          next_z_data = 1'b1;
          next_write_pattern[WORDS_BASE_CASE] = 1'b1;
          next_mode = 8'b10001000;
        end
      end
      OP_SAMPLE: begin
        next_write_en = 4'b0001;
        next_write_pattern[WORDS_SAMPLE] = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_config) begin
      cfg_d1 <= next_d1;
      cfg_d2 <= next_d2;
      cfg_read_en <= next_read_en;
      cfg_read_j <= next_read_j;
      cfg_read_group <= next_read_group;
      cfg_write_en <= next_write_en;
      cfg_write_j <= next_write_j;
      cfg_write_group <= next_write_group;
      cfg_a_zero <= next_a_zero;
      cfg_a_pair <= next_a_pair;
      cfg_b_select <= next_b_select;
      cfg_z_data <= next_z_data;
      cfg_write_pattern <= next_write_pattern;
      cfg_mode <= next_mode;
      cfg_bfu <= next_bfu;
      cfg_unload <= next_unload;
      cfg_tw_b <= next_tw_b;
      cfg_tw_inv <= next_tw_inv;
      cfg_tw_lanes <= next_tw_lanes;
      cfg_tw_negate <= next_tw_negate;
      cfg_last <= next_last;
    end
  end

  // checks returning with the items
  always_comb begin
    residue_fail = valid_q[12] & (|(lane_error & lane_valid));
    parity_fail = valid_q[3] & (|bank_error);
    residue_lane = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (lane_error[p] & lane_valid[p]) begin
        residue_lane = p[1:0];
      end
    end
    parity_bank = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (bank_error[k]) begin
        parity_bank = k[2:0];
      end
    end
  end

  // issue order skips the cube bits
  assign skip = cfg_d1 | cfg_d2;
  assign next_word = ((issue_word_q | skip) + 7'd1) & ~skip;

  // sequencing
  always_comb begin
    state_d = state_q;
    load_config = 1'b0;
    replay_d = replay_q;
    issue_word_d = issue_word_q;
    issue_done_d = issue_done_q;
    retry_d = retry_q;
    issue = 1'b0;
    kill_all = 1'b0;
    kill_front = 1'b0;
    rewind = 1'b0;
    done_d = 1'b0;
    recovered_d = 1'b0;
    fatal_d = 1'b0;
    init_d = 1'b0;
    head_pop = 1'b0;
    data_grant = 1'b0;
    data_count = '0;
    source_valid = 1'b0;
    source_last = 1'b0;
    absorb_take = 1'b0;
    squeeze_take = 1'b0;
    log_d = 1'b0;
    log_fatal_d = 1'b0;
    log_cause_d = CAUSE_PARITY;
    log_opcode_d = op_q;
    log_unit_d = {1'b0, parity_bank};
    log_pass_d = {5'd0, pass_q};

    keccak_in_valid = 1'b0;
    keccak_out_ready = 1'b0;
    sampler_in_valid = 1'b0;

    case (state_q)
      S_IDLE: begin
        if (command_transfer) begin
          state_d = S_DECODE;
        end
      end

      S_DECODE: begin
        head_pop = 1'b1;
        if (illegal) begin
          fatal_d = 1'b1;
          log_d = 1'b1;
          log_fatal_d = 1'b1;
          log_cause_d = CAUSE_ILLEGAL;
          log_opcode_d = head_op;
          log_unit_d = 4'd0;
          log_pass_d = 8'd0;
        end else begin
          // hash commands start here, the others load their pass configuration first
          case (head_op)
            OP_HASH_INIT: begin
              init_d = 1'b1;
              done_d = 1'b1;
              state_d = S_IDLE;
            end
            OP_HASH_ABSORB: begin
              if ((head_count == 16'd0) & ~head_data[25]) begin
                done_d = 1'b1;
                state_d = S_IDLE;
              end else begin
                data_grant = 1'b1;
                data_count = absorb_beats;
                state_d = S_ABSORB;
              end
            end
            OP_HASH_SQUEEZE: begin
              if (head_count == 16'd0) begin
                done_d = 1'b1;
                state_d = S_IDLE;
              end else begin
                state_d = S_SQUEEZE;
              end
            end
            default: begin
              state_d = S_SETUP;
            end
          endcase
        end
      end

      S_SETUP: begin
        load_config = 1'b1;
        issue_word_d = '0;
        issue_done_d = 1'b0;
        replay_d = 1'b0;
        retry_d = 1'b0;
        case (op_q)
          OP_LOAD: begin
            data_grant = 1'b1;
            data_count = 13'd64;
            state_d = S_LOAD;
          end
          OP_SAMPLE: begin
            state_d = S_SAMPLE;
          end
          default: begin
            state_d = S_PASS;
          end
        endcase
      end

      S_PASS: begin
        issue = ~issue_done_q & (~cfg_unload | source_ready);
        if (cfg_unload) begin
          if (valid_q[3]) begin
            if (parity_fail) begin
              log_d = 1'b1;
              log_pass_d = {2'b00, word_q[3][6:1]};
              if (retry_q) begin
                fatal_d = 1'b1;
                log_fatal_d = 1'b1;
              end else begin
                retry_d = 1'b1;
                rewind = 1'b1;
              end
            end else if (source_ready) begin
              source_valid = 1'b1;
              source_last = word_q[3] == 7'd126;
              if (retry_q) begin
                recovered_d = 1'b1;
                retry_d = 1'b0;
              end
              if (word_q[3] == 7'd126) begin
                state_d = S_OUTPUT;
              end
            end else begin
              rewind = 1'b1;
            end
          end
          if (rewind) begin
            kill_front = 1'b1;
            issue = 1'b0;
            issue_word_d = word_q[3];
            issue_done_d = 1'b0;
          end
        end else if (residue_fail | parity_fail) begin
          // the items in flight are dropped and the pass runs again from its first item
          issue = 1'b0;
          kill_all = 1'b1;
          log_d = 1'b1;
          log_cause_d = residue_fail ? CAUSE_RESIDUE : CAUSE_PARITY;
          log_unit_d = residue_fail ? {2'b00, residue_lane} : {1'b0, parity_bank};
          if (replay_q) begin
            fatal_d = 1'b1;
            log_fatal_d = 1'b1;
          end else begin
            replay_d = 1'b1;
            issue_word_d = '0;
            issue_done_d = 1'b0;
          end
        end else if (issue_done_q & ~(|valid_q[11:0])) begin
          if (~cfg_last) begin
            load_config = 1'b1;
            issue_word_d = '0;
            issue_done_d = 1'b0;
            replay_d = 1'b0;
            recovered_d = replay_q;
          end else if (~valid_q[12]) begin
            recovered_d = replay_q;
            done_d = 1'b1;
            state_d = S_IDLE;
          end
        end
        if (issue) begin
          issue_word_d = next_word;
          issue_done_d = &(issue_word_q | skip);
        end
      end

      S_OUTPUT: begin
        if (last_sent) begin
          done_d = 1'b1;
          state_d = S_IDLE;
        end
      end

      S_LOAD: begin
        head_pop = head_valid;
        if (head_valid & head_bad) begin
          fatal_d = 1'b1;
          log_d = 1'b1;
          log_fatal_d = 1'b1;
          log_cause_d = CAUSE_RANGE;
          log_unit_d = 4'd0;
          log_pass_d = {1'b0, load_count_q - 7'd1};
        end else if (head_valid & (load_count_q == 7'd64)) begin
          state_d = S_FINISH;
        end
      end

      S_ABSORB: begin
        keccak_in_valid = absorb_empty_q | head_valid;
        absorb_take = keccak_in_valid & keccak_in_ready;
        head_pop = absorb_take & ~absorb_empty_q;
        if (absorb_take & (absorb_empty_q | (absorb_remaining_q == 13'd1))) begin
          state_d = S_ABSORB_END;
        end
      end

      // done once the last block holding message bytes is permuted
      S_ABSORB_END: begin
        if (last_q ? keccak_squeezing : keccak_in_ready) begin
          done_d = 1'b1;
          state_d = S_IDLE;
        end
      end

      S_SQUEEZE: begin
        keccak_out_ready = source_ready & (squeeze_remaining_q != 16'd0);
        squeeze_take = keccak_out_valid & keccak_out_ready;
        source_valid = squeeze_take;
        source_last = squeeze_remaining_q == 16'd1;
        if (last_sent) begin
          done_d = 1'b1;
          state_d = S_IDLE;
        end
      end

      S_SAMPLE: begin
        keccak_out_ready = sampler_in_ready;
        sampler_in_valid = keccak_out_valid;
        if (sampler_wr_valid & (sampler_wr_index == 7'd127)) begin
          state_d = S_FLUSH;
        end
      end

      S_FLUSH: begin
        state_d = S_FINISH;
      end

      S_FINISH: begin
        done_d = 1'b1;
        state_d = S_IDLE;
      end

      default: ;
    endcase

    if (fatal_d) begin
      state_d = S_FATAL;
      issue = 1'b0;
    end
  end

  assign command_open = (state_d == S_IDLE) & ~ctrl_pause;
  assign close = fatal_d;
  assign cmd_accept = command_transfer;

  // item pipeline, unload beats leave it at stage 3
  always_comb begin
    valid_d[0] = issue;
    for (int s = 1; s < 13; s++) begin
      valid_d[s] = valid_q[s-1] & ~kill_all & ~(kill_front & (s <= 4));
    end
    valid_d[4] = valid_d[4] & ~cfg_unload;
    if (state_d == S_FATAL) begin
      valid_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    word_q[0] <= issue_word_q;
    for (int s = 1; s < 13; s++) begin
      word_q[s] <= word_q[s-1];
    end
  end

  // bank read requests
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      read_word[r] = role(issue_word_q, r[1:0], cfg_d1, cfg_d2);
      read_offset[2*r +: 2] = bank_pick(read_word[r]) ^ cfg_read_j[2*r +: 2];
      read_row[7*r +: 7] = {cfg_read_j[2*r +: 2], read_word[r][6:2]};
    end
  end

  assign read_enable = cfg_read_en & {4{issue}};
  assign read_group = cfg_read_group;

  // twiddle indices, one stage ahead of the crossbar
  always_comb begin
    tw_top = 8'd1 << (3'd7 - cfg_tw_b);
    for (int p = 0; p < 4; p++) begin
      twiddle_word[p] = role(word_q[0], cfg_tw_lanes ? p[1:0] : {p[1], 1'b0}, cfg_d1, cfg_d2);
      tw_field = {1'b0, twiddle_word[p] >> cfg_tw_b};
      if (cfg_tw_inv) begin
        tw_field = tw_field ^ (tw_top - 8'd1);
      end
      twiddle_index_d[8*p +: 8] = tw_top | tw_field;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_index_q <= twiddle_index_d;
  end

  // crossbar word selection
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      operand_word[r] = role(word_q[1], r[1:0], cfg_d1, cfg_d2);
      operand_offset_d[2*r +: 2] = bank_pick(operand_word[r]) ^ cfg_read_j[2*r +: 2];
    end
  end

  always_ff @(posedge clk) begin
    operand_offset_q <= operand_offset_d;
  end

  // injection
  assign armed_residue = inject_kind == 2'd1;
  assign armed_parity = inject_kind == 2'd2;
  assign stage2_live = valid_q[2] & ~kill_all & ~kill_front & (state_q == S_PASS);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      operand_inject[p] = armed_residue & (inject_bfu == p[1:0]) & stage2_live & cfg_bfu;
    end
    for (int k = 0; k < 8; k++) begin
      bank_inject[k] = armed_parity & (inject_bank == k[2:0]) & stage2_live;
    end
    inject_taken = ~inject_every & stage2_live
                 & ((armed_residue & cfg_bfu) | (armed_parity & bank_checking[inject_bank]));
  end

  assign operand_valid = valid_q[2] & cfg_bfu;

  // write requests, one stage ahead of the banks
  always_comb begin
    case (state_q)
      S_LOAD: begin
        write_base = {load_count_q[5:0], 1'b0};
        write_take = data_transfer;
      end
      S_SAMPLE: begin
        write_base = sampler_wr_index;
        write_take = sampler_wr_valid;
      end
      default: begin
        write_base = word_q[11];
        write_take = valid_q[11] & ~kill_all;
      end
    endcase
    for (int r = 0; r < 4; r++) begin
      write_word[r] = role(write_base, r[1:0], cfg_d1, cfg_d2);
      write_offset_d[2*r +: 2] = bank_pick(write_word[r]) ^ cfg_write_j;
      write_row_d[7*r +: 7] = {cfg_write_j, write_word[r][6:2]};
    end
  end

  always_ff @(posedge clk) begin
    write_offset_q <= write_offset_d;
    write_row_q <= write_row_d;
  end

  assign commit = ~residue_fail & ~((state_q == S_LOAD) & head_bad);
  assign write_enable = write_en_q & {4{commit}};
  assign write_group = cfg_write_group;
  assign write_offset = write_offset_q;
  assign write_row = write_row_q;
  assign write_pattern = cfg_write_pattern;

  // state and control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      valid_q <= '0;
      write_en_q <= '0;
      pass_q <= '0;
      replay_q <= 1'b0;
      retry_q <= 1'b0;
      issue_done_q <= 1'b1;
      hash_ended_q <= 1'b0;
      hash_output_q <= 1'b0;
      hash_wide_q <= 1'b0;
      done_q <= 1'b0;
      recovered_q <= 1'b0;
      recovered_line_q <= 1'b0;
      fatal_q <= 1'b0;
      fatal_event_q <= 1'b0;
      init_q <= 1'b0;
      start_q <= 1'b0;
      error_valid_q <= 1'b0;
    end else begin
      state_q <= state_d;
      valid_q <= valid_d;
      write_en_q <= cfg_write_en & {4{write_take & ~fatal_d}};
      replay_q <= replay_d;
      retry_q <= retry_d;
      issue_done_q <= issue_done_d;
      done_q <= done_d;
      recovered_q <= recovered_d;
      recovered_line_q <= recovered_d & ~ctrl_mask_recovered;
      fatal_q <= fatal_q | fatal_d;
      fatal_event_q <= fatal_d & ~fatal_q;
      init_q <= init_d;
      start_q <= (state_q == S_SETUP) & (op_q == OP_SAMPLE);
      error_valid_q <= log_d;
      if (state_q == S_SETUP) begin
        pass_q <= '0;
      end else if (load_config) begin
        pass_q <= pass_q + 3'd1;
      end
      if ((state_q == S_DECODE) & ~illegal) begin
        case (head_op)
          OP_HASH_INIT: begin
            hash_ended_q <= 1'b0;
            hash_output_q <= 1'b0;
            hash_wide_q <= head_data[24];
          end
          OP_HASH_ABSORB: begin
            hash_ended_q <= head_data[25];
            hash_output_q <= head_data[25];
          end
          OP_SAMPLE: begin
            hash_output_q <= 1'b0;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_word_q <= issue_word_d;
    if (state_q == S_DECODE) begin
      op_q <= head_op;
      modulus_q <= head_data[4];
      src0_q <= head_data[10:8];
      src1_q <= head_data[14:12];
      dst_q <= head_data[18:16];
      aux_q <= head_data[22:20];
      last_q <= head_data[25];
      count_tail_q <= head_data[35:32];
    end
    if (log_d) begin
      error_fatal_q <= log_fatal_d;
      error_cause_q <= log_cause_d;
      error_opcode_q <= log_opcode_d;
      error_unit_q <= log_unit_d;
      error_pass_q <= log_pass_d;
    end
  end

  // command counters
  always_ff @(posedge clk) begin
    if (state_q == S_DECODE) begin
      load_count_q <= '0;
      absorb_remaining_q <= absorb_beats;
      absorb_empty_q <= head_count == 16'd0;
      squeeze_remaining_q <= head_count;
    end else begin
      if (data_transfer) begin
        load_count_q <= load_count_q + 7'd1;
      end
      if (absorb_take) begin
        absorb_remaining_q <= absorb_remaining_q - 13'd1;
      end
      if (squeeze_take) begin
        squeeze_remaining_q <= squeeze_remaining_q - 16'd1;
      end
    end
  end

  // keccak absorb beats
  assign keccak_init = init_q;
  assign keccak_shake256 = hash_wide_q;
  assign keccak_in_bytes = absorb_empty_q ? 5'd0
                         : (absorb_remaining_q != 13'd1) ? 5'd16
                         : (count_tail_q == 4'd0) ? 5'd16 : {1'b0, count_tail_q};
  assign keccak_in_last = last_q & (absorb_empty_q | (absorb_remaining_q == 13'd1));
  assign sampler_start = start_q;

  // to the datapath
  assign range_check = (state_q == S_LOAD);
  assign q_sel = modulus_q;
  assign source_squeeze = op_q == OP_HASH_SQUEEZE;
  assign operand_group = cfg_read_group;
  assign operand_offset = operand_offset_q;
  assign operand_a_zero = cfg_a_zero;
  assign operand_a_pair = cfg_a_pair;
  assign operand_b_select = cfg_b_select;
  assign operand_z_data = cfg_z_data;
  assign lane_mode = cfg_mode;
  assign twiddle_index = twiddle_index_q;
  assign twiddle_negate = {cfg_tw_negate, 1'b0, cfg_tw_negate, 1'b0};

  // status, events and error record
  assign mc_done = done_q & ~rst;
  assign mc_error_recovered = recovered_line_q & ~rst;
  assign mc_error_fatal = fatal_q & ~rst;
  assign status_busy = (state_q != S_IDLE) & (state_q != S_FATAL);
  assign status_idle = (state_q == S_IDLE) | (state_q == S_FATAL);
  assign status_fatal = fatal_q;
  assign status_hash_output = hash_output_q;
  assign event_done = done_q;
  assign event_recovered = recovered_q;
  assign event_fatal = fatal_event_q;
  assign error_valid = error_valid_q;
  assign error_fatal = error_fatal_q;
  assign error_cause = error_cause_q;
  assign error_opcode = error_opcode_q;
  assign error_unit = error_unit_q;
  assign error_pass = error_pass_q;

endmodule
