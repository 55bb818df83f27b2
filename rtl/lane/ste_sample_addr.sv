// Sample addressing

module ste_sample_addr
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [10:0] width,
  input  logic        view,
  input  logic        reverse,

  // Read prepared for the next cycle
  input  logic        read_valid,
  input  logic [2:0]  read_cand,
  input  logic [3:0]  read_issue,
  input  logic [2:0]  read_row_index,
  input  logic        read_parity,
  input  logic [9:0]  read_column,
  input  logic [10:0] read_column_base,
  input  logic [4:0]  read_ring_base,
  input  logic [4:0]  read_ring_next,
  input  logic [4:0]  read_ring_last,
  input  logic [4:0]  read_ring_last_next,
  input  logic [3:0]  read_slot,
  input  logic [31:0] plane,

  output logic [7:0]  even_address,
  output logic [7:0]  odd_address,

  // Byte selects for band select
  output issue_tag_t  tag_out,
  output logic [4:0]  offset_low [SAMPLES],
  output logic [4:0]  offset_high [SAMPLES],
  output logic        held [SAMPLES],
  output logic [3:0]  fraction [SAMPLES]
);

  localparam int ISSUES = issue_count(SAMPLES);

  logic       match_negative;
  logic [2:0] column_index [SAMPLES];
  logic [2:0] row_index [SAMPLES];

  assign match_negative = view ^ reverse;

  // Look up the window positions
  always_comb begin
    for (int position_index = 0; position_index < SAMPLES; position_index++) begin
      column_index[position_index] = '0;
      row_index[position_index] = '0;
    end
    for (int issue = 0; issue < ISSUES; issue++) begin
      if (read_issue == 4'(issue)) begin
        for (int position_index = 0; position_index < SAMPLES; position_index++) begin
          column_index[position_index] = 3'(sample_column(SAMPLES, issue, position_index));
          row_index[position_index] = 3'(sample_row(SAMPLES, issue, position_index));
        end
      end
    end
  end

  // Scale a slope by 4*sigma*(2 - index), where sigma (m*s) is negative for
  // the right view. A negative term is left complemented, and its one is
  // added in the low bits of the column row, to keep negation carries out of
  // the cycle.
  function automatic logic slope_negated(logic [2:0] index);
    return (index != 3'd2) && (view ^ (index > 3'd2));
  endfunction

  function automatic logic [20:0] slope_term(logic [7:0] slope, logic [2:0] index);
    logic [20:0] scaled;
    case (index)
      3'd0, 3'd4: scaled = 21'(signed'(slope)) <<< 3;
      3'd1, 3'd3: scaled = 21'(signed'(slope)) <<< 2;
      default: scaled = 21'd0;
    endcase
    return scaled ^ {21{slope_negated(index)}};
  endfunction

  // Complement the disparity when m is positive
  function automatic logic [20:0] disparity_term(logic [15:0] disparity);
    return 21'(disparity) ^ {21{!match_negative}};
  endfunction

  function automatic logic [1:0] negate_ones(logic [2:0] column, logic [2:0] row);
    return 2'(!match_negative) + 2'(slope_negated(column)) + 2'(slope_negated(row));
  endfunction

  // Sum the word position of the read row in carry-save form
  logic [20:0] word_rows [4];
  logic [20:0] word_pair [2];

  assign word_rows[0] = (21'(signed'(read_column_base)) << 8) | 21'(negate_ones(3'd0, read_row_index));
  assign word_rows[1] = disparity_term(plane[15:0]);
  assign word_rows[2] = slope_term(plane[23:16], 3'd0);
  assign word_rows[3] = slope_term(plane[31:24], read_row_index);

  ste_compress_level #(
    .WIDTH (21),
    .ROWS  (4)
  ) u_word_sum (
    .rows_in  (word_rows),
    .rows_out (word_pair)
  );

  // Add the high word bits in short parallel pieces. Only the carry out of
  // the low 12 bits is shared, and the ring base is added at the same time,
  // so the clamp becomes a final three-way select.
  logic       low_carry;
  logic [8:0] word_high;
  logic [8:0] word_excess;
  logic [6:0] words_per_row;
  logic       word_below;
  logic       word_beyond;
  logic [4:0] ring_raw;
  logic [4:0] ring_raw_next;
  logic [4:0] ring_position;
  logic [4:0] ring_position_next;

  assign words_per_row = width[10:4];
  assign low_carry = 1'((13'(word_pair[0][11:0]) + 13'(word_pair[1][11:0])) >> 12);
  assign word_high = word_pair[0][20:12] + word_pair[1][20:12] + 9'(low_carry);
  assign word_excess = word_pair[0][20:12] + word_pair[1][20:12] + 9'(low_carry) - 9'(words_per_row);
  assign word_below = word_high[8];
  assign word_beyond = !word_high[8] && !word_excess[8];
  assign ring_raw = word_pair[0][16:12] + word_pair[1][16:12] + 5'(low_carry) + read_ring_base;
  assign ring_raw_next = word_pair[0][16:12] + word_pair[1][16:12] + 5'(low_carry) + read_ring_next;

  always_comb begin
    if (word_below) begin
      ring_position = read_ring_base;
      ring_position_next = read_ring_next;
    end else if (word_beyond) begin
      ring_position = read_ring_last;
      ring_position_next = read_ring_last_next;
    end else begin
      ring_position = ring_raw;
      ring_position_next = ring_raw_next;
    end
  end

  // Address the word in one SRAM and the next word in the other
  assign odd_address = {read_slot, ring_position[4:1]};
  assign even_address = {read_slot, ring_position_next[4:1]};

  // Sum the sample positions q = 256*(c + u) - m*ds in carry-save form
  logic [20:0] position_sum [SAMPLES];
  logic [20:0] position_carry [SAMPLES];

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_position
    logic [20:0] rows [4];
    logic [20:0] pair [2];

    assign rows[0] = (21'(signed'(13'(read_column) + 13'({column_index[sample], 1'b0}) - 13'd4)) << 8)
                   | 21'(negate_ones(column_index[sample], row_index[sample]));
    assign rows[1] = disparity_term(plane[15:0]);
    assign rows[2] = slope_term(plane[23:16], column_index[sample]);
    assign rows[3] = slope_term(plane[31:24], row_index[sample]);

    ste_compress_level #(
      .WIDTH (21),
      .ROWS  (4)
    ) u_position_sum (
      .rows_in  (rows),
      .rows_out (pair)
    );

    assign position_sum[sample] = pair[0];
    assign position_carry[sample] = pair[1];
  end

  // Register the issue stage
  issue_tag_t         tag_issue;
  logic               ring_odd;
  logic [20:0]        issue_sum [SAMPLES];
  logic [20:0]        issue_carry [SAMPLES];
  logic [20:0]        issue_position [SAMPLES];
  logic signed [12:0] issue_column [SAMPLES];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_issue.valid <= 1'b0;
    end else begin
      tag_issue.valid <= read_valid;
    end
    tag_issue.cand <= read_cand;
    tag_issue.issue <= read_issue;
    tag_issue.parity <= read_parity;
    ring_odd <= read_ring_base[0];
    for (int sample = 0; sample < SAMPLES; sample++) begin
      issue_sum[sample] <= position_sum[sample];
      issue_carry[sample] <= position_carry[sample];
    end
  end

  // Propagate the position carries
  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_issue
    assign issue_position[sample] = issue_sum[sample] + issue_carry[sample];
    assign issue_column[sample] = issue_position[sample][20:8];
  end

  // Clamp and map to bytes. Column x sits in the SRAM given by the parity of
  // its ring word, so its byte in the read is x[4:0] with bit 4 flipped when
  // the row's ring base is odd, whichever word the read starts at.
  function automatic logic [4:0] byte_offset(logic signed [12:0] column, logic odd);
    logic [4:0] low_bits;
    if (column < 0) begin
      low_bits = 5'd0;
    end else if (column > 13'(width) - 13'sd1) begin
      low_bits = 5'(width - 11'd1);
    end else begin
      low_bits = column[4:0];
    end
    return low_bits ^ {odd, 4'b0};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_out.valid <= 1'b0;
    end else begin
      tag_out.valid <= tag_issue.valid;
    end
    tag_out.cand <= tag_issue.cand;
    tag_out.issue <= tag_issue.issue;
    tag_out.parity <= tag_issue.parity;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      offset_low[sample] <= byte_offset(issue_column[sample], ring_odd);
      offset_high[sample] <= byte_offset(issue_column[sample] + 13'sd1, ring_odd);
      fraction[sample] <= issue_position[sample][7:4];
      held[sample] <= 1'b0;
      for (int issue = 0; issue < ISSUES; issue++) begin
        if (tag_issue.issue == 4'(issue)) begin
          held[sample] <= sample_held(SAMPLES, issue, sample);
        end
      end
    end
  end

endmodule
