// 4:2 compressor cell

// The cell follows "An Efficient Modified Booth Multiplier Architecture",
// section II (The 4:2 Compressor): carry_out does not depend on carry_in, so
// a row of cells never ripples further than one bit.
module ste_compressor_4to2 (
  input  logic in0,
  input  logic in1,
  input  logic in2,
  input  logic in3,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic partial;

  assign partial = in0 ^ in1 ^ in2;
  assign carry_out = (in0 & in1) | (in2 & (in0 ^ in1));
  assign sum = partial ^ in3 ^ carry_in;
  assign carry = (partial & in3) | (partial & carry_in) | (in3 & carry_in);

endmodule
