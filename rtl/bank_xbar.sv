module bank_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   read_enable,
  input  logic         read_group,
  input  logic [7:0]   read_offset,
  input  logic [27:0]  read_row,
  output logic [7:0]   bank_rd_enable,
  output logic [55:0]  bank_rd_row,
  input  logic [367:0] bank_rd_word,
  input  logic         operand_group,
  input  logic [7:0]   operand_offset,
  input  logic         operand_a_zero,
  input  logic         operand_a_pair,
  input  logic [1:0]   operand_b_select,
  input  logic         operand_z_data,
  input  logic         operand_valid,
  input  logic [3:0]   operand_inject,
  input  logic [91:0]  zeta,
  output logic         lane_in_valid,
  output logic [91:0]  lane_a,
  output logic [91:0]  lane_b,
  output logic [91:0]  lane_z,
  output logic [3:0]   lane_inject,
  output logic [127:0] unload_beat,
  input  logic [91:0]  lane_x,
  input  logic [91:0]  lane_y,
  input  logic [3:0]   write_enable,
  input  logic         write_group,
  input  logic [7:0]   write_offset,
  input  logic [27:0]  write_row,
  input  logic [4:0]   write_pattern,
  input  logic [127:0] load_beat,
  input  logic         sample_valid,
  input  logic [45:0]  sample_word,
  output logic [7:0]   bank_wr_enable,
  output logic [55:0]  bank_wr_row,
  output logic [367:0] bank_wr_word
);

  logic [3:0]  read_hit [4];
  logic [6:0]  read_row_at [4];
  logic [3:0]  write_hit [4];
  logic [6:0]  write_row_at [4];
  logic [45:0] write_word_at [4];
  logic [45:0] group_word [4];
  logic [45:0] role_word [4];
  logic [22:0] a_hi [4];
  logic [22:0] a_pair [4];
  logic [22:0] b_hi [4];
  logic [22:0] b_pair [4];
  logic [22:0] b_split [4];
  logic [22:0] a_d [4];
  logic [22:0] b_d [4];
  logic [22:0] z_d [4];
  logic [22:0] a_q [4];
  logic [22:0] b_q [4];
  logic [22:0] z_q [4];
  logic        valid_q;
  logic [3:0]  inject_q;
  logic [22:0] x [4];
  logic [22:0] y [4];
  logic [45:0] result_word [4];
  logic [45:0] sample_q;

  // read requests, banks k and k+4 share a row and differ in group
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_row_at[i] = '0;
      for (int r = 0; r < 4; r++) begin
        read_hit[i][r] = read_enable[r] & (read_offset[2*r +: 2] == i[1:0]);
        read_row_at[i] = read_row_at[i] | ({7{read_hit[i][r]}} & read_row[7*r +: 7]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      bank_rd_enable[k] = (|read_hit[k % 4]) & (read_group == k[2]);
      bank_rd_row[7*k +: 7] = read_row_at[k % 4];
    end
  end

  // role words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_word[i] = operand_group ? bank_rd_word[46*(i+4) +: 46] : bank_rd_word[46*i +: 46];
    end
    for (int r = 0; r < 4; r++) begin
      role_word[r] = group_word[operand_offset[2*r +: 2]];
    end
  end

  // operand selection
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      a_hi[p] = p[0] ? role_word[p & 2][45:23] : role_word[p & 2][22:0];
      a_pair[p] = role_word[p][22:0];
      b_hi[p] = p[0] ? role_word[p | 1][45:23] : role_word[p | 1][22:0];
      b_pair[p] = role_word[p][45:23];
    end
    b_split[0] = role_word[1][22:0];
    b_split[1] = role_word[3][22:0];
    b_split[2] = role_word[1][45:23];
    b_split[3] = role_word[1][22:0];
    for (int p = 0; p < 4; p++) begin
      a_d[p] = operand_a_zero ? '0 : (operand_a_pair ? a_pair[p] : a_hi[p]);
      case (operand_b_select)
        2'd1: b_d[p] = b_pair[p];
        2'd2: b_d[p] = b_split[p];
        default: b_d[p] = b_hi[p];
      endcase
      z_d[p] = operand_z_data ? a_hi[p] : zeta[23*p +: 23];
    end
  end

  // butterfly input registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      a_q[p] <= a_d[p];
      b_q[p] <= b_d[p];
      z_q[p] <= z_d[p];
    end
    valid_q <= operand_valid;
    inject_q <= operand_inject;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_a[23*p +: 23] = a_q[p];
      lane_b[23*p +: 23] = b_q[p];
      lane_z[23*p +: 23] = z_q[p];
    end
  end

  assign lane_in_valid = valid_q;
  assign lane_inject = inject_q;
  assign unload_beat = {9'b0, b_q[1], 9'b0, a_q[1], 9'b0, b_q[0], 9'b0, a_q[0]};

  // sampler word
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_q <= sample_word;
    end
  end

  // result words
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      x[p] = lane_x[23*p +: 23];
      y[p] = lane_y[23*p +: 23];
    end
    result_word[0] = ({46{write_pattern[0]}} & {x[1], x[0]})
                   | ({46{write_pattern[1]}} & {y[0], x[0]})
                   | ({46{write_pattern[2]}} & {x[3], x[1]})
                   | ({46{write_pattern[3]}} & {load_beat[54:32], load_beat[22:0]})
                   | ({46{write_pattern[4]}} & sample_q);
    result_word[1] = ({46{write_pattern[0]}} & {y[1], y[0]})
                   | ({46{write_pattern[1]}} & {y[1], x[1]})
                   | ({46{write_pattern[3]}} & {load_beat[118:96], load_beat[86:64]});
    result_word[2] = ({46{write_pattern[0]}} & {x[3], x[2]})
                   | ({46{write_pattern[1]}} & {y[2], x[2]});
    result_word[3] = ({46{write_pattern[0]}} & {y[3], y[2]})
                   | ({46{write_pattern[1]}} & {y[3], x[3]});
  end

  // write requests
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_row_at[i] = '0;
      write_word_at[i] = '0;
      for (int r = 0; r < 4; r++) begin
        write_hit[i][r] = write_enable[r] & (write_offset[2*r +: 2] == i[1:0]);
        write_row_at[i] = write_row_at[i] | ({7{write_hit[i][r]}} & write_row[7*r +: 7]);
        write_word_at[i] = write_word_at[i] | ({46{write_hit[i][r]}} & result_word[r]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      bank_wr_enable[k] = (|write_hit[k % 4]) & (write_group == k[2]);
      bank_wr_row[7*k +: 7] = write_row_at[k % 4];
      bank_wr_word[46*k +: 46] = write_word_at[k % 4];
    end
  end

  // a bank takes one read and one write a cycle
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 4; i++) begin
        assert ((read_hit[i] & (read_hit[i] - 4'd1)) == 4'd0)
          else $error("bank %0d read twice in one cycle", 4 * read_group + i);
        assert ((write_hit[i] & (write_hit[i] - 4'd1)) == 4'd0)
          else $error("bank %0d written twice in one cycle", 4 * write_group + i);
      end
    end
  end

endmodule
