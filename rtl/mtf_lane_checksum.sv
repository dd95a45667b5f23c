// Ones' complement sum of four words

module mtf_lane_checksum (
  input  logic [15:0] word0,
  input  logic [15:0] word1,
  input  logic [15:0] word2,
  input  logic [15:0] word3,
  output logic [15:0] sum
);

  logic [15:0] sum_a;
  logic [15:0] carry_a;
  logic [15:0] sum_b;
  logic [15:0] carry_b;
  logic [15:0] generate_bits;
  logic [15:0] propagate_bits;
  logic [4:0][15:0] group_generate;
  logic [4:0][15:0] group_propagate;
  logic carry_around;
  logic [15:0] carries;

  // The carry out of bit 15 is worth 1 in ones' complement arithmetic, so every carry vector is
  // rotated left by one bit instead of shifted.
  function automatic logic [15:0] wrapped_carry(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], majority[15]};
  endfunction

  // reduce four words to two, the last word entering late
  assign sum_a = word0 ^ word1 ^ word2;
  assign carry_a = wrapped_carry(word0, word1, word2);
  assign sum_b = sum_a ^ carry_a ^ word3;
  assign carry_b = wrapped_carry(sum_a, carry_a, word3);

  // add the last two with an end-around carry
  // The carry out of the prefix tree feeds back as the carry in, through one AND-OR level, instead
  // of selecting between a sum and a sum plus one.
  assign generate_bits = sum_b & carry_b;
  assign propagate_bits = sum_b ^ carry_b;
  assign group_generate[0] = generate_bits;
  assign group_propagate[0] = propagate_bits;

  for (genvar level = 0; level < 4; level++) begin : g_prefix
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_join
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index] | (group_propagate[level][bit_index] & group_generate[level][bit_index-(1<<level)]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][bit_index-(1<<level)];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  assign carry_around = group_generate[4][15];
  assign carries = {group_generate[4][14:0] | (group_propagate[4][14:0] & {15{carry_around}}), carry_around};
  assign sum = propagate_bits ^ carries;

endmodule
