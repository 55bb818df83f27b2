// One level of row compression

module ste_compress_level
  import ste_lane_pkg::*;
#(
  parameter int WIDTH = 20,
  parameter int ROWS = 16
) (
  input  logic [WIDTH-1:0] rows_in [ROWS],
  output logic [WIDTH-1:0] rows_out [compressed_rows(ROWS)]
);

  localparam int GROUPS = ROWS / 4;
  localparam int REST = ROWS % 4;

  // Compress groups of four
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    logic [WIDTH-1:0] carry_out;
    logic [WIDTH-1:0] carry_chain;

    assign carry_chain = {carry_out[WIDTH-2:0], 1'b0};

    for (genvar position = 0; position < WIDTH; position++) begin : g_cell
      ste_compressor_4to2 u_cell (
        .in0       (rows_in[4*group][position]),
        .in1       (rows_in[4*group+1][position]),
        .in2       (rows_in[4*group+2][position]),
        .in3       (rows_in[4*group+3][position]),
        .carry_in  (carry_chain[position]),
        .sum       (sum[position]),
        .carry     (carry[position]),
        .carry_out (carry_out[position])
      );
    end

    assign rows_out[2*group] = sum;
    assign rows_out[2*group+1] = {carry[WIDTH-2:0], 1'b0};
  end

  // Add three leftover rows
  if (REST == 3) begin : g_full_adders
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-1:0] majority;

    assign first = rows_in[4*GROUPS];
    assign second = rows_in[4*GROUPS+1];
    assign third = rows_in[4*GROUPS+2];
    assign majority = (first & second) | (first & third) | (second & third);
    assign rows_out[2*GROUPS] = first ^ second ^ third;
    assign rows_out[2*GROUPS+1] = {majority[WIDTH-2:0], 1'b0};
  end else begin : g_pass
    for (genvar row = 0; row < REST; row++) begin : g_row
      assign rows_out[2*GROUPS+row] = rows_in[4*GROUPS+row];
    end
  end

endmodule
