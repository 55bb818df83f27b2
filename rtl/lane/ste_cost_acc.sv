// Row sum, running totals and cost adder

module ste_cost_acc
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic        clk,
  input  logic        reset,

  input  issue_tag_t  tag_in,
  input  logic [19:0] rows_in [4],

  output issue_tag_t  tag_out,
  output logic [19:0] cost
);

  localparam int ISSUES = issue_count(SAMPLES);

  logic [19:0] row_sum [2];
  logic [19:0] total_in [4];
  logic [19:0] total_out [2];
  logic [19:0] chain_sum;
  logic [19:0] chain_carry;
  logic [19:0] prefetch_sum;
  logic [19:0] prefetch_carry;
  logic        prefetch;
  logic        first;

  // Sum the rows
  ste_compress_level #(
    .WIDTH (20),
    .ROWS  (4)
  ) u_row_sum (
    .rows_in  (rows_in),
    .rows_out (row_sum)
  );

  // Pick the running total of this candidate
  assign prefetch = (tag_in.cand == CAND_UP) || (tag_in.cand == CAND_VIEW);
  assign first = tag_in.issue == 4'd0;

  always_comb begin
    total_in[0] = row_sum[0];
    total_in[1] = row_sum[1];
    if (first) begin
      total_in[2] = 20'd0;
      total_in[3] = 20'd0;
    end else if (prefetch) begin
      total_in[2] = prefetch_sum;
      total_in[3] = prefetch_carry;
    end else begin
      total_in[2] = chain_sum;
      total_in[3] = chain_carry;
    end
  end

  // Add the running total
  ste_compress_level #(
    .WIDTH (20),
    .ROWS  (4)
  ) u_total (
    .rows_in  (total_in),
    .rows_out (total_out)
  );

  always_ff @(posedge clk) begin
    if (tag_in.valid && prefetch) begin
      prefetch_sum <= total_out[0];
      prefetch_carry <= total_out[1];
    end
    if (tag_in.valid && !prefetch) begin
      chain_sum <= total_out[0];
      chain_carry <= total_out[1];
    end
  end

  // Propagate the carries
  always_ff @(posedge clk) begin
    cost <= total_out[0] + total_out[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_out.valid <= 1'b0;
    end else begin
      tag_out.valid <= tag_in.valid && (tag_in.issue == 4'(ISSUES - 1));
    end
    tag_out.cand <= tag_in.cand;
    tag_out.issue <= tag_in.issue;
    tag_out.parity <= tag_in.parity;
  end

endmodule
