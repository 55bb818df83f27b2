// fakeram7_256x256 simulation model

// Writes replace the word, unlike the kit's model, which ORs them in. Read
// data is unknown after a cycle without ce_in, as in the kit's model.
module fakeram7_256x256 (
  output reg [256-1:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [256-1:0] wd_in,
  input clk,
  input ce_in
);

  reg [256-1:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
