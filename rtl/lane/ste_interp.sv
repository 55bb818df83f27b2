// Interpolation, difference and truncation

module ste_interp
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [9:0] tau,

  input  issue_tag_t tag_in,
  input  logic [7:0] pixel_low [SAMPLES],
  input  logic [7:0] pixel_high [SAMPLES],
  input  logic [3:0] fraction [SAMPLES],
  input  logic [7:0] reference [SAMPLES],
  input  logic [4:0] weight [SAMPLES],

  output issue_tag_t tag_out,
  output logic [9:0] value [SAMPLES],
  output logic [2:0] negative [SAMPLES],
  output logic [2:0] one [SAMPLES],
  output logic [2:0] two [SAMPLES]
);

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [13:0] rows [7];
    logic [13:0] level1 [4];
    logic [13:0] level2 [2];
    logic [10:0] positive;
    logic [10:0] negated;
    logic [13:0] positive_over;
    logic [13:0] negated_over;
    logic [9:0]  truncated;
    logic [2:0]  digit_negative;
    logic [2:0]  digit_one;
    logic [2:0]  digit_two;

    // Write 16*p0 + f*(p1 - p0) as p0 plus 2^b*(f[b] ? p1 : p0) for each
    // fraction bit b, which needs no subtraction before the compressors.
    assign rows[0] = {6'b0, pixel_low[sample]};
    for (genvar position = 0; position < 4; position++) begin : g_fraction
      assign rows[position+1] = 14'(fraction[sample][position] ? pixel_high[sample] : pixel_low[sample]) << position;
    end

    // Subtract 16*R
    assign rows[5] = ~{2'b0, reference[sample], 4'b0};
    assign rows[6] = 14'd1;

    ste_compress_level #(
      .WIDTH (14),
      .ROWS  (7)
    ) u_level1 (
      .rows_in  (rows),
      .rows_out (level1)
    );

    ste_compress_level #(
      .WIDTH (14),
      .ROWS  (4)
    ) u_level2 (
      .rows_in  (level1),
      .rows_out (level2)
    );

    // Take both signs and limit checks
    assign positive = 11'(level2[0] + level2[1]);
    assign negated = 11'(~level2[0] + ~level2[1] + 14'd2);
    assign positive_over = level2[0] + level2[1] - {4'b0, tau};
    assign negated_over = ~level2[0] + ~level2[1] + 14'd2 - {4'b0, tau};

    // Below the limit the difference fits 11 bits, so bit 10 is its sign.
    always_comb begin
      if (!positive_over[13] || !negated_over[13]) begin
        truncated = tau;
      end else if (positive[10]) begin
        truncated = negated[9:0];
      end else begin
        truncated = positive[9:0];
      end
    end

    ste_booth_encoder u_encoder (
      .weight   (weight[sample]),
      .negative (digit_negative),
      .one      (digit_one),
      .two      (digit_two)
    );

    always_ff @(posedge clk) begin
      value[sample] <= truncated;
      negative[sample] <= digit_negative;
      one[sample] <= digit_one;
      two[sample] <= digit_two;
    end
  end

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

endmodule
