module bfu_residue #(
  parameter int WIDTH = 23,
  parameter int EXTRA = 1
) (
  input  logic [WIDTH-1:0]   value,
  input  logic [4*EXTRA-1:0] extra,
  output logic [3:0]         residue,
  output logic               zero
);

  // residues are 4-bit ones' complement values mod 15, so 15 also stands for 0.
  // value and extra nibbles go through a carry-save tree whose carries wrap
  // from bit 3 to bit 0, because 16 = 1 mod 15.
  localparam int NIBBLES = (WIDTH + 3) / 4;
  localparam int ITEMS = NIBBLES + EXTRA;

  logic [4*NIBBLES-1:0] padded;
  logic [3:0]           item [3*ITEMS-4];

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = value;
  end

  for (genvar k = 0; k < NIBBLES; k++) begin : g_nibble
    assign item[k] = padded[4*k +: 4];
  end

  for (genvar k = 0; k < EXTRA; k++) begin : g_extra
    assign item[NIBBLES+k] = extra[4*k +: 4];
  end

  for (genvar i = 0; i < ITEMS - 2; i++) begin : g_compress
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] z;
    logic [3:0] majority;

    assign x = item[3*i];
    assign y = item[3*i+1];
    assign z = item[3*i+2];
    assign majority = (x & y) | (x & z) | (y & z);
    assign item[ITEMS+2*i] = x ^ y ^ z;
    assign item[ITEMS+2*i+1] = {majority[2:0], majority[3]};
  end

  // final pair
  logic [3:0] last_sum;
  logic [3:0] last_carry;
  logic [4:0] folded;

  assign last_sum = item[3*ITEMS-6];
  assign last_carry = item[3*ITEMS-5];
  assign folded = 5'(last_sum) + 5'(last_carry);
  assign residue = folded[3:0] + 4'(folded[4]);

  // the pair sums to 0, 15 or 30
  assign zero = (last_carry == ~last_sum) || (last_sum == 4'h0 && last_carry == 4'h0) || (last_sum == 4'hf && last_carry == 4'hf);

endmodule
