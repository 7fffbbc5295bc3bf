module host_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [127:0] host_out_data,
  input  logic         command_open,
  input  logic         pause_next,
  input  logic         data_grant,
  input  logic [12:0]  data_count,
  input  logic         range_check,
  input  logic         q_sel,
  input  logic         close,
  output logic         command_transfer,
  output logic         data_transfer,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_bad,
  input  logic         head_pop,
  input  logic         source_valid,
  input  logic         source_last,
  input  logic         source_squeeze,
  input  logic [127:0] unload_beat,
  input  logic [127:0] squeeze_beat,
  output logic         source_ready,
  output logic         last_sent
);

  logic         ready_q;
  logic         command_q;
  logic [12:0]  remaining_q;
  logic         push;
  logic         open_next;
  logic         data_next;
  logic         lane_out_of_range;
  (* keep *) logic any_lane_bad;
  (* keep *) logic ready_held;
  (* keep *) logic ready_unless_bad;
  logic         head_valid_q;
  logic         tail_valid_q;
  logic         head_valid_d;
  logic         tail_valid_d;
  logic [127:0] head_q;
  logic [127:0] tail_q;
  logic         head_bad_q;
  logic         tail_bad_q;
  logic         more_data;
  logic         out_valid_q;
  logic [127:0] out_q;
  logic         out_last_q;
  logic         skid_valid_q;
  logic [127:0] skid_q;
  logic         skid_last_q;
  logic         out_enable;
  logic [127:0] beat;

  assign push = host_in_valid & ready_q;
  assign open_next = command_open & ~pause_next;
  assign data_next = ~command_open & more_data & ~tail_valid_d;
  assign command_transfer = push & command_q;
  assign data_transfer = push & ~command_q;

  // lanes out of range, mapped apart in synthesis
  host_range_check u_range (
    .data         (host_in_data),
    .q_sel        (q_sel),
    .any_lane_bad (any_lane_bad)
  );

  assign lane_out_of_range = range_check & any_lane_bad;

  // host_in_data arrives late in the cycle, so the range check is kept apart from the terms of the next
  // ready that do not depend on it and enters at the last gate
  assign ready_held = open_next | (data_next & ~(data_transfer & range_check));
  assign ready_unless_bad = data_next & data_transfer & range_check;

  // two-entry input queue
  assign head_valid_d = head_pop ? (tail_valid_q | push) : (head_valid_q | push);
  assign tail_valid_d = head_pop ? (tail_valid_q & push) : (tail_valid_q | (head_valid_q & push));

  always_ff @(posedge clk) begin
    if (head_pop | ~head_valid_q) begin
      head_q <= tail_valid_q ? tail_q : host_in_data;
      head_bad_q <= tail_valid_q ? tail_bad_q : lane_out_of_range;
    end
    if (head_pop | ~tail_valid_q) begin
      tail_q <= host_in_data;
      tail_bad_q <= lane_out_of_range;
    end
  end

  // ready for the next beat
  always_comb begin
    if (data_grant) begin
      more_data = data_count != 13'd0;
    end else if (data_transfer) begin
      more_data = remaining_q > 13'd1;
    end else begin
      more_data = remaining_q != 13'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      command_q <= 1'b1;
      remaining_q <= '0;
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (close) begin
      ready_q <= 1'b0;
      command_q <= 1'b0;
      remaining_q <= '0;
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      // the next pause is used so that host_in_ready needs only its reset gate, and the beat holding
      // a lane out of range is the last one taken
      ready_q <= ready_held | (ready_unless_bad & ~any_lane_bad);
      command_q <= command_open;
      head_valid_q <= head_valid_d;
      tail_valid_q <= tail_valid_d;
      if (data_grant) begin
        remaining_q <= data_count;
      end else if (data_transfer) begin
        remaining_q <= remaining_q - 13'd1;
      end
    end
  end

  assign host_in_ready = ready_q & ~rst;
  assign head_valid = head_valid_q;
  assign head_data = head_q;
  assign head_bad = head_bad_q;

  // output register with skid
  assign out_enable = host_out_ready | ~out_valid_q;
  assign beat = source_squeeze ? squeeze_beat : unload_beat;

  // after a fatal error the offered beat stays until taken and the skid beat is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_enable) begin
        out_valid_q <= (skid_valid_q & ~close) | source_valid;
      end
      if (out_enable | close) begin
        skid_valid_q <= 1'b0;
      end else if (source_valid) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_enable) begin
      out_q <= skid_valid_q ? skid_q : beat;
      out_last_q <= skid_valid_q ? skid_last_q : source_last;
    end
    if (~skid_valid_q) begin
      skid_q <= beat;
      skid_last_q <= source_last;
    end
  end

  assign source_ready = ~skid_valid_q;
  assign last_sent = out_valid_q & host_out_ready & out_last_q;
  assign host_out_valid = out_valid_q & ~rst;
  assign host_out_data = out_q;

endmodule
