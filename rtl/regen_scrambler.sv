// Long scrambling code double step
module regen_scrambler (
  input  logic [24:0] x_state,
  input  logic [24:0] y_state,
  output logic [24:0] x_advanced,
  output logic [24:0] y_advanced
);

  // Advance both registers by two positions
  assign x_advanced = {x_state[1] ^ x_state[4], x_state[0] ^ x_state[3], x_state[24:2]};
  assign y_advanced = {y_state[1] ^ y_state[2] ^ y_state[3] ^ y_state[4],
                       y_state[0] ^ y_state[1] ^ y_state[2] ^ y_state[3],
                       y_state[24:2]};

endmodule
