// Ones' complement sum of six words

module mtf_lane_checksum (
  input  logic [15:0] word0,
  input  logic [15:0] word1,
  input  logic [15:0] word2,
  input  logic [15:0] word3,
  input  logic [15:0] word4,
  input  logic [15:0] word5,
  output logic [15:0] sum
);

  logic [15:0] sum_a;
  logic [15:0] carry_a;
  logic [15:0] sum_b;
  logic [15:0] carry_b;
  logic [15:0] sum_c;
  logic [15:0] carry_c;
  logic [15:0] sum_d;
  logic [15:0] carry_d;
  logic [16:0] total;
  logic [15:0] total_wrapped;

  // The carry out of bit 15 is worth 1 in ones' complement arithmetic, so every carry vector is
  // rotated left by one bit instead of shifted.
  function automatic logic [15:0] wrapped_carry(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], majority[15]};
  endfunction

  // reduce six words to two
  assign sum_a = word0 ^ word1 ^ word2;
  assign carry_a = wrapped_carry(word0, word1, word2);
  assign sum_b = word3 ^ word4 ^ word5;
  assign carry_b = wrapped_carry(word3, word4, word5);
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = wrapped_carry(sum_a, carry_a, sum_b);
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = wrapped_carry(sum_c, carry_c, carry_b);

  // add the last two with an end-around carry
  assign total = {1'b0, sum_d} + {1'b0, carry_d};
  assign total_wrapped = sum_d + carry_d + 16'd1;
  assign sum = total[16] ? total_wrapped : total[15:0];

endmodule
