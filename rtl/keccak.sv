module keccak (
  input  logic         clk,
  input  logic         rst,
  input  logic         init,
  input  logic         init_shake256,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         busy,
  output logic         squeezing
);

  // compact round constants, bit j goes to bit 2^j - 1 of lane (0, 0)
  function automatic logic [6:0] round_constant(logic [4:0] round);
    case (round)
      5'd0: return 7'h01;
      5'd1: return 7'h1a;
      5'd2: return 7'h5e;
      5'd3: return 7'h70;
      5'd4: return 7'h1f;
      5'd5: return 7'h21;
      5'd6: return 7'h79;
      5'd7: return 7'h55;
      5'd8: return 7'h0e;
      5'd9: return 7'h0c;
      5'd10: return 7'h35;
      5'd11: return 7'h26;
      5'd12: return 7'h3f;
      5'd13: return 7'h4f;
      5'd14: return 7'h5d;
      5'd15: return 7'h53;
      5'd16: return 7'h52;
      5'd17: return 7'h48;
      5'd18: return 7'h16;
      5'd19: return 7'h66;
      5'd20: return 7'h79;
      5'd21: return 7'h58;
      5'd22: return 7'h21;
      5'd23: return 7'h74;
      default: return 7'h00;
    endcase
  endfunction

  logic [1599:0] state_q;
  logic [4:0]    round_q;
  logic [6:0]    constant_q;
  logic          busy_q;
  logic          shake256_q;
  logic          squeezing_q;
  logic [20:0]   lane_q;
  logic [127:0]  beat_q;
  logic [4:0]    beat_bytes_q;
  logic          beat_last_q;
  logic          beat_valid_q;
  logic          closed_q;
  logic [127:0]  out_q;
  logic          out_valid_q;
  logic          half_q;

  logic          clear;
  logic [1599:0] round_state;
  logic [1599:0] absorb_word;
  logic          round_select;
  logic          hold_select;
  logic          at_end;
  logic          near_end;
  logic          take;
  logic          absorb;
  logic [127:0]  kept;
  logic [191:0]  window;
  logic [1:0]    lanes;
  logic          beyond;
  logic          spill;
  logic          end_pad;
  logic          absorb_permute;
  logic [20:0]   absorb_lane;
  logic          load;
  logic          split;
  logic          squeeze_permute;
  logic          permute;
  logic [20:0]   high_lane;
  logic [63:0]   low_word;
  logic [63:0]   high_word;

  assign clear = rst || init;

  // lane_q is one-hot over the 21 lanes of the largest rate
  assign at_end = shake256_q ? lane_q[16] : lane_q[20];
  assign near_end = shake256_q ? lane_q[15] : lane_q[19];

  // input beat
  assign in_ready = !closed_q && (!beat_valid_q || (absorb && !spill));
  assign take = in_valid && in_ready;

  for (genvar b = 0; b < 16; b++) begin : g_keep
    assign kept[8*b +: 8] = in_bytes > 5'(b) ? in_data[8*b +: 8] : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_valid_q <= 1'b0;
      closed_q <= 1'b0;
    end else if (take) begin
      beat_valid_q <= 1'b1;
      closed_q <= in_last;
    end else if (absorb) begin
      beat_valid_q <= spill;
    end
  end

  // a beat that straddles the block keeps its second lane for lane 0 of the next block
  always_ff @(posedge clk) begin
    if (take) begin
      beat_q <= kept;
      beat_bytes_q <= in_bytes;
      beat_last_q <= in_last;
    end else if (absorb && at_end) begin
      beat_q <= {64'b0, beat_q[127:64]};
      beat_bytes_q <= beat_bytes_q - 5'd8;
    end else if (absorb) begin
      beat_q <= 128'b0;
      beat_bytes_q <= 5'd0;
    end
  end

  // message bytes and padding
  assign absorb = beat_valid_q && !busy_q;

  for (genvar b = 0; b < 24; b++) begin : g_window
    if (b < 16) begin : g_data
      assign window[8*b +: 8] = absorb ? beat_q[8*b +: 8] | {3'b000, {5{beat_last_q && beat_bytes_q == 5'(b)}}} : 8'h00;
    end else if (b == 16) begin : g_pad
      assign window[8*b +: 8] = {3'b000, {5{absorb && beat_last_q && beat_bytes_q == 5'd16}}};
    end else begin : g_empty
      assign window[8*b +: 8] = 8'h00;
    end
  end

  // block position
  assign lanes = beat_bytes_q[4:3];
  assign beyond = (lanes == 2'd1 && at_end) || (lanes == 2'd2 && (at_end || near_end));
  assign spill = beat_last_q ? beyond : lanes == 2'd2 && at_end;
  assign end_pad = absorb && beat_last_q && !beyond;
  assign absorb_permute = absorb && (beat_last_q || beyond);
  assign absorb_lane = lanes == 2'd2 ? lane_q << 2 : lanes == 2'd1 ? lane_q << 1 : lane_q;

  // lane placement
  for (genvar lane = 0; lane < 25; lane++) begin : g_absorb
    if (lane < 21) begin : g_rate
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      logic [63:0] tail;
      logic        in_rate;

      assign in_rate = lane < 17 || !shake256_q;
      assign first = lane_q[lane] ? window[63:0] : 64'b0;

      if (lane >= 1) begin : g_second
        assign second = lane_q[lane-1] ? window[127:64] : 64'b0;
      end else begin : g_no_second
        assign second = 64'b0;
      end

      if (lane >= 2) begin : g_third
        assign third = lane_q[lane-2] ? window[191:128] : 64'b0;
      end else begin : g_no_third
        assign third = 64'b0;
      end

      if (lane == 16) begin : g_tail_256
        assign tail = {end_pad && shake256_q, 63'b0};
      end else if (lane == 20) begin : g_tail_128
        assign tail = {end_pad && !shake256_q, 63'b0};
      end else begin : g_no_tail
        assign tail = 64'b0;
      end

      assign absorb_word[64*lane +: 64] = in_rate ? first | second | third | tail : 64'b0;
    end else begin : g_capacity
      assign absorb_word[64*lane +: 64] = 64'b0;
    end
  end

  // squeeze
  assign load = squeezing_q && !busy_q && (!out_valid_q || out_ready);
  assign split = !half_q && at_end;
  assign squeeze_permute = load && !half_q && (at_end || near_end);
  assign high_lane = half_q ? lane_q : lane_q << 1;

  always_comb begin
    low_word = 64'b0;
    high_word = 64'b0;
    for (int lane = 0; lane < 21; lane++) begin
      low_word = low_word | ({64{lane_q[lane]}} & state_q[64*lane +: 64]);
      high_word = high_word | ({64{high_lane[lane]}} & state_q[64*lane +: 64]);
    end
  end

  assign permute = absorb_permute || squeeze_permute;

  // permutation
  always_ff @(posedge clk) begin
    if (clear) begin
      busy_q <= 1'b0;
      round_q <= 5'd0;
    end else if (permute) begin
      busy_q <= 1'b1;
      round_q <= 5'd0;
    end else if (busy_q) begin
      busy_q <= round_q != 5'd23;
      round_q <= round_q + 5'd1;
    end
  end

  // the constant is looked up a cycle ahead to keep the table out of the round
  always_ff @(posedge clk) begin
    if (clear || !busy_q) begin
      constant_q <= round_constant(5'd0);
    end else begin
      constant_q <= round_constant(round_q + 5'd1);
    end
  end

  keccak_round u_round (
    .state    (state_q),
    .constant (constant_q),
    .next     (round_state)
  );

  // state
  assign round_select = busy_q && !clear;
  assign hold_select = !busy_q && !clear;

  always_ff @(posedge clk) begin
    state_q <= ({1600{round_select}} & round_state) | ({1600{hold_select}} & (state_q ^ absorb_word));
  end

  // phase and position
  always_ff @(posedge clk) begin
    if (clear) begin
      shake256_q <= init && init_shake256;
      squeezing_q <= 1'b0;
      lane_q <= 21'd1;
      half_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (absorb) begin
        squeezing_q <= end_pad;
        lane_q <= absorb_permute ? 21'd1 : absorb_lane;
      end

      if (load) begin
        half_q <= split;
        out_valid_q <= !split;
        lane_q <= squeeze_permute ? 21'd1 : half_q ? 21'd2 : lane_q << 2;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // squeeze beat
  always_ff @(posedge clk) begin
    if (load && !half_q) begin
      out_q[63:0] <= low_word;
    end

    // on a split the high half keeps the last lane taken, so no capacity lane reaches out_data
    if (load && !split) begin
      out_q[127:64] <= high_word;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_q;
  assign busy = busy_q;
  assign squeezing = squeezing_q;

endmodule
