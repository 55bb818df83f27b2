// Radix-4 Booth encoder for a 5-bit weight

// Digits follow "An Efficient Modified Booth Multiplier Architecture",
// section II (Booth Encoder and Booth Selector). The triplet 111 is encoded
// as a plain zero with negative low, which keeps the sign of every row right
// for the sign extension prevention used in ste_booth_mult.
module ste_booth_encoder (
  input  logic [4:0] weight,
  output logic [2:0] negative,
  output logic [2:0] one,
  output logic [2:0] two
);

  logic [6:0] padded;

  assign padded = {1'b0, weight, 1'b0};

  for (genvar digit = 0; digit < 3; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low = padded[2*digit];
    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);
  end

endmodule
