// Link credit counter

module ste_link_credits (
  input  logic clk,
  input  logic reset,
  input  logic send,
  input  logic credit,
  output logic available,
  output logic full
);

  localparam int COUNT_BITS = $clog2(ste_pkg::LINK_DEPTH + 1);

  logic [COUNT_BITS-1:0] count;

  // Take one per beat, return one per credit
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= COUNT_BITS'(ste_pkg::LINK_DEPTH);
    end else begin
      count <= count - COUNT_BITS'(send) + COUNT_BITS'(credit);
    end
  end

  assign available = count != '0;
  assign full = count == COUNT_BITS'(ste_pkg::LINK_DEPTH);

endmodule
