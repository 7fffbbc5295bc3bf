module sampler (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         q_sel,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         wr_valid,
  output logic [6:0]   wr_index,
  output logic [45:0]  wr_data,
  output logic         done,
  output logic         busy
);

  localparam logic [22:0] KemQ = 23'd3329;
  localparam logic [22:0] DsaQ = 23'd8380417;

  logic         running_q;
  logic         q_sel_q;
  logic [127:0] low_q;
  logic [127:0] high_q;
  logic         low_valid_q;
  logic         high_valid_q;
  logic [15:0]  offset_q;
  logic         fits_q;
  logic [22:0]  first_q;
  logic [22:0]  second_q;
  logic         first_ok_q;
  logic         second_ok_q;
  logic [7:0]   count_q;
  logic         one_left_q;
  logic         two_left_q;
  logic [22:0]  even_q;
  logic         wr_valid_q;
  logic [6:0]   wr_index_q;
  logic [45:0]  wr_data_q;
  logic         done_q;

  logic         stop;
  logic         consume;
  logic         wrap;
  logic         low_free;
  logic [15:0]  rotated;
  logic [15:0]  next_offset;
  logic         take;
  logic [255:0] pair;
  logic [46:0]  group;
  logic [22:0]  first;
  logic [22:0]  second;
  logic [22:0]  limit;
  logic [1:0]   accepted;
  logic [7:0]   count;
  logic [22:0]  earlier;
  logic         word;

  // byte window, offset_q is one-hot over the bytes of the low beat
  assign consume = running_q && !stop && low_valid_q && (fits_q || high_valid_q);
  assign wrap = consume && (q_sel_q ? |offset_q[15:10] : |offset_q[15:13]);
  assign low_free = !low_valid_q || (wrap && !high_valid_q);
  assign rotated = q_sel_q ? {offset_q[9:0], offset_q[15:10]} : {offset_q[12:0], offset_q[15:13]};
  assign next_offset = consume ? rotated : offset_q;

  // ready is kept a few gates from flops, as the squeeze register of the hash waits on it.
  // near the end a beat is fetched only when the group in hand needs it
  assign in_ready = running_q && !high_valid_q && (!low_valid_q || !fits_q || !(one_left_q || two_left_q));
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      low_valid_q <= 1'b0;
      high_valid_q <= 1'b0;
      offset_q <= 16'd1;
      fits_q <= 1'b1;
    end else begin
      offset_q <= next_offset;
      fits_q <= q_sel_q ? |next_offset[10:0] : |next_offset[13:0];

      if (take && low_free) begin
        low_valid_q <= 1'b1;
      end else if (wrap) begin
        low_valid_q <= high_valid_q;
      end

      if (take && !low_free) begin
        high_valid_q <= 1'b1;
      end else if (wrap) begin
        high_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && low_free) begin
      low_q <= in_data;
    end else if (wrap) begin
      low_q <= high_q;
    end

    if (take && !low_free) begin
      high_q <= in_data;
    end
  end

  // candidates
  assign pair = {high_q, low_q};

  always_comb begin
    group = 47'b0;
    for (int b = 0; b < 16; b++) begin
      group = group | ({47{offset_q[b]}} & pair[8*b +: 47]);
    end
  end

  assign first = q_sel_q ? {group[22:16], group[15:0]} : {11'b0, group[11:0]};
  assign second = q_sel_q ? {group[46:40], group[39:24]} : {11'b0, group[23:12]};
  assign limit = q_sel_q ? DsaQ : KemQ;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      first_ok_q <= 1'b0;
      second_ok_q <= 1'b0;
    end else begin
      first_ok_q <= consume && first < limit;
      second_ok_q <= consume && second < limit;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= first;
    second_q <= second;
  end

  // accepted count, a last pair may bring one candidate too many
  assign accepted = {1'b0, first_ok_q} + {1'b0, second_ok_q};
  assign count = count_q + {6'b0, accepted};
  assign stop = (one_left_q && (first_ok_q || second_ok_q)) || (two_left_q && first_ok_q && second_ok_q);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      running_q <= start && !rst;
      q_sel_q <= q_sel;
      count_q <= 8'd0;
      one_left_q <= 1'b0;
      two_left_q <= 1'b0;
    end else begin
      if (stop) begin
        running_q <= 1'b0;
      end
      count_q <= count;
      one_left_q <= count == 8'd255;
      two_left_q <= count == 8'd254;
    end
  end

  // coefficient pairs
  assign earlier = first_ok_q ? first_q : second_q;
  assign word = count_q[0] ? accepted != 2'd0 : accepted == 2'd2;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      wr_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      wr_valid_q <= word;
      done_q <= wr_valid_q && wr_index_q == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted != 2'd0) begin
      even_q <= count_q[0] ? second_q : earlier;
    end

    if (word) begin
      wr_index_q <= count_q[7:1];
      wr_data_q <= count_q[0] ? {earlier, even_q} : {second_q, first_q};
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_index = wr_index_q;
  assign wr_data = wr_data_q;
  assign done = done_q;
  assign busy = running_q || wr_valid_q;

endmodule
