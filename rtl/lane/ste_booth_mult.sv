// Weight multiply, partial products and first compression

module ste_booth_mult
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic        clk,
  input  logic        reset,

  input  issue_tag_t  tag_in,
  input  logic [9:0]  value [SAMPLES],
  input  logic [2:0]  negative [SAMPLES],
  input  logic [2:0]  one [SAMPLES],
  input  logic [2:0]  two [SAMPLES],

  output issue_tag_t  tag_out,
  output logic [19:0] rows_out [4]
);

  localparam int ROWS = 3 * SAMPLES + 1;
  localparam int LEVEL1_ROWS = compressed_rows(ROWS);
  localparam int LEVEL2_ROWS = compressed_rows(LEVEL1_ROWS);

  // Each signed row has its sign bit inverted and -2^11 moved into this
  // constant, the sign extension prevention of "An Efficient Modified Booth
  // Multiplier Architecture", section II (figure 2). Two signed rows a sample.
  localparam logic [19:0] SIGN_CONSTANT = 20'(-(SAMPLES * ((1 << 11) + (1 << 13))));

  logic [19:0] rows [ROWS];
  logic [19:0] level1 [LEVEL1_ROWS];
  logic [19:0] level2 [LEVEL2_ROWS];

  // Form the partial products
  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [11:0] magnitude0;
    logic [11:0] magnitude1;
    logic [10:0] magnitude2;
    logic [11:0] signed0;
    logic [11:0] signed1;

    assign magnitude0 = ({12{one[sample][0]}} & {2'b00, value[sample]})
                      | ({12{two[sample][0]}} & {1'b0, value[sample], 1'b0});
    assign magnitude1 = ({12{one[sample][1]}} & {2'b00, value[sample]})
                      | ({12{two[sample][1]}} & {1'b0, value[sample], 1'b0});
    assign magnitude2 = ({11{one[sample][2]}} & {1'b0, value[sample]})
                      | ({11{two[sample][2]}} & {value[sample], 1'b0});
    assign signed0 = magnitude0 ^ {12{negative[sample][0]}};
    assign signed1 = magnitude1 ^ {12{negative[sample][1]}};

    // Each negate bit rides in the free low bits of the next row.
    assign rows[3*sample] = {8'b0, ~signed0[11], signed0[10:0]};
    assign rows[3*sample+1] = {6'b0, ~signed1[11], signed1[10:0], 1'b0, negative[sample][0]};
    assign rows[3*sample+2] = {5'b0, magnitude2, 1'b0, negative[sample][1], 2'b00};
  end

  assign rows[ROWS-1] = SIGN_CONSTANT;

  // Compress two levels
  ste_compress_level #(
    .WIDTH (20),
    .ROWS  (ROWS)
  ) u_level1 (
    .rows_in  (rows),
    .rows_out (level1)
  );

  ste_compress_level #(
    .WIDTH (20),
    .ROWS  (LEVEL1_ROWS)
  ) u_level2 (
    .rows_in  (level1),
    .rows_out (level2)
  );

  // Register the stage
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_out.valid <= 1'b0;
    end else begin
      tag_out.valid <= tag_in.valid;
    end
    tag_out.cand <= tag_in.cand;
    tag_out.issue <= tag_in.issue;
    tag_out.parity <= tag_in.parity;
  end

  // Two levels leave four rows for SAMPLES 3 to 5.
  always_ff @(posedge clk) begin
    for (int row = 0; row < LEVEL2_ROWS; row++) begin
      rows_out[row] <= level2[row];
    end
  end

endmodule
