module keccak_round (
  input  logic [1599:0] state,
  input  logic [6:0]    constant,
  output logic [1599:0] next
);

  // rotation offsets of FIPS 202, Table 2
  function automatic int offset(int x, int y);
    case (5 * y + x)
      0: return 0;
      1: return 1;
      2: return 62;
      3: return 28;
      4: return 27;
      5: return 36;
      6: return 44;
      7: return 6;
      8: return 55;
      9: return 20;
      10: return 3;
      11: return 10;
      12: return 43;
      13: return 25;
      14: return 39;
      15: return 41;
      16: return 45;
      17: return 15;
      18: return 21;
      19: return 8;
      20: return 18;
      21: return 2;
      22: return 61;
      23: return 56;
      default: return 14;
    endcase
  endfunction

  logic [319:0]  parity;
  logic [319:0]  effect;
  logic [1599:0] theta;
  logic [1599:0] rho_pi;
  logic [1599:0] chi;

  // theta
  for (genvar x = 0; x < 5; x++) begin : g_parity
    assign parity[64*x +: 64] = state[64*x +: 64] ^ state[64*(x+5) +: 64] ^ state[64*(x+10) +: 64] ^ state[64*(x+15) +: 64] ^ state[64*(x+20) +: 64];
  end

  for (genvar x = 0; x < 5; x++) begin : g_effect
    localparam int Left = (x + 4) % 5;
    localparam int Right = (x + 1) % 5;
    assign effect[64*x +: 64] = parity[64*Left +: 64] ^ {parity[64*Right +: 63], parity[64*Right+63]};
  end

  for (genvar y = 0; y < 5; y++) begin : g_theta_row
    for (genvar x = 0; x < 5; x++) begin : g_theta
      assign theta[64*(x+5*y) +: 64] = state[64*(x+5*y) +: 64] ^ effect[64*x +: 64];
    end
  end

  // rho and pi
  for (genvar y = 0; y < 5; y++) begin : g_move_row
    for (genvar x = 0; x < 5; x++) begin : g_move
      localparam int Source = 64 * (x + 5 * y);
      localparam int Target = 64 * (y + 5 * ((2 * x + 3 * y) % 5));
      localparam int Amount = offset(x, y);
      if (Amount == 0) begin : g_straight
        assign rho_pi[Target +: 64] = theta[Source +: 64];
      end else begin : g_rotate
        assign rho_pi[Target +: 64] = {theta[Source +: 64-Amount], theta[Source+64-Amount +: Amount]};
      end
    end
  end

  // chi
  for (genvar y = 0; y < 5; y++) begin : g_chi_row
    for (genvar x = 0; x < 5; x++) begin : g_chi
      localparam int Here = 64 * (x + 5 * y);
      localparam int Near = 64 * ((x + 1) % 5 + 5 * y);
      localparam int Far = 64 * ((x + 2) % 5 + 5 * y);
      assign chi[Here +: 64] = rho_pi[Here +: 64] ^ (~rho_pi[Near +: 64] & rho_pi[Far +: 64]);
    end
  end

  // iota
  assign next[0] = chi[0] ^ constant[0];
  assign next[1] = chi[1] ^ constant[1];
  assign next[2] = chi[2];
  assign next[3] = chi[3] ^ constant[2];
  assign next[6:4] = chi[6:4];
  assign next[7] = chi[7] ^ constant[3];
  assign next[14:8] = chi[14:8];
  assign next[15] = chi[15] ^ constant[4];
  assign next[30:16] = chi[30:16];
  assign next[31] = chi[31] ^ constant[5];
  assign next[62:32] = chi[62:32];
  assign next[63] = chi[63] ^ constant[6];
  assign next[1599:64] = chi[1599:64];

endmodule
