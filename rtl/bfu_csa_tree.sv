module bfu_csa_tree #(
  parameter int WIDTH = 24,
  parameter int ROWS = 3
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // each compressor takes the three oldest rows and appends its two outputs,
  // which builds a balanced tree. sums are exact modulo 2^WIDTH.
  logic [WIDTH-1:0] item [3*ROWS-4];

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    assign item[k] = rows[k*WIDTH +: WIDTH];
  end

  for (genvar i = 0; i < ROWS - 2; i++) begin : g_compress
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-1:0] majority;

    assign x = item[3*i];
    assign y = item[3*i+1];
    assign z = item[3*i+2];
    assign majority = (x & y) | (x & z) | (y & z);
    assign item[ROWS+2*i] = x ^ y ^ z;
    assign item[ROWS+2*i+1] = {majority[WIDTH-2:0], 1'b0};
  end

  assign sum = item[3*ROWS-6];
  assign carry = item[3*ROWS-5];

endmodule
