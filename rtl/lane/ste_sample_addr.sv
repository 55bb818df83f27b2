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
  input  logic        read_parity,
  input  logic [9:0]  read_column,
  input  logic [4:0]  read_ring_base,
  input  logic [3:0]  read_slot,

  input  logic [31:0] up_plane,
  input  logic [31:0] view_plane,
  input  logic [31:0] left_plane,
  input  logic [31:0] pert1_plane,
  input  logic [31:0] pert2_plane,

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

  logic [31:0]        plane;
  logic               match_negative;
  logic signed [20:0] disparity_term;
  logic signed [8:0]  slope_x;
  logic signed [8:0]  slope_x_negated;
  logic signed [8:0]  slope_y;
  logic signed [8:0]  slope_y_negated;
  logic [2:0]         read_row_index;
  logic [2:0]         column_index [SAMPLES];
  logic [2:0]         row_index [SAMPLES];
  logic signed [20:0] word_position;
  logic signed [8:0]  word_raw;
  logic [6:0]         words_per_row;
  logic [5:0]         word;
  logic [4:0]         ring_position;
  logic [4:0]         ring_position_next;
  logic signed [20:0] position [SAMPLES];

  issue_tag_t         tag_issue;
  logic               ring_odd;
  logic signed [12:0] sample_column_value [SAMPLES];
  logic [3:0]         sample_fraction [SAMPLES];

  // Plane of the candidate
  always_comb begin
    case (read_cand)
      CAND_UP: plane = up_plane;
      CAND_VIEW: plane = view_plane;
      CAND_LEFT: plane = left_plane;
      CAND_PERT1: plane = pert1_plane;
      default: plane = pert2_plane;
    endcase
  end

  // Shared terms, with sigma = m*s negative for the right view
  assign match_negative = view ^ reverse;
  assign disparity_term = match_negative ? 21'(plane[15:0]) : -21'(plane[15:0]);
  assign slope_x = view ? -9'(signed'(plane[23:16])) : 9'(signed'(plane[23:16]));
  assign slope_x_negated = -slope_x;
  assign slope_y = view ? -9'(signed'(plane[31:24])) : 9'(signed'(plane[31:24]));
  assign slope_y_negated = -slope_y;

  // Window positions of this issue cycle
  always_comb begin
    read_row_index = '0;
    for (int position_index = 0; position_index < SAMPLES; position_index++) begin
      column_index[position_index] = '0;
      row_index[position_index] = '0;
    end
    for (int issue = 0; issue < ISSUES; issue++) begin
      if (read_issue == 4'(issue)) begin
        read_row_index = 3'(read_row(SAMPLES, issue));
        for (int position_index = 0; position_index < SAMPLES; position_index++) begin
          column_index[position_index] = 3'(sample_column(SAMPLES, issue, position_index));
          row_index[position_index] = 3'(sample_row(SAMPLES, issue, position_index));
        end
      end
    end
  end

  // Slope contribution 4*sigma*slope*(2 - index)
  function automatic logic signed [20:0] slope_term(
    logic signed [8:0] slope,
    logic signed [8:0] slope_negated,
    logic [2:0]        index
  );
    case (index)
      3'd0: return 21'(slope) <<< 3;
      3'd1: return 21'(slope) <<< 2;
      3'd2: return 21'sd0;
      3'd3: return 21'(slope_negated) <<< 2;
      default: return 21'(slope_negated) <<< 3;
    endcase
  endfunction

  function automatic logic signed [20:0] column_term(logic [9:0] column, logic [2:0] index);
    return (21'(column) + 21'({index, 1'b0}) - 21'sd4) <<< 8;
  endfunction

  // Word of the first sample in the read row
  assign word_position = column_term(read_column, 3'd0) + disparity_term
                       + slope_term(slope_x, slope_x_negated, 3'd0)
                       + slope_term(slope_y, slope_y_negated, read_row_index);
  assign word_raw = word_position[20:12];
  assign words_per_row = width[10:4];

  always_comb begin
    if (word_raw < 0) begin
      word = 6'd0;
    end else if (word_raw > 9'(words_per_row) - 9'sd1) begin
      word = 6'(words_per_row - 7'd1);
    end else begin
      word = word_raw[5:0];
    end
  end

  // Ring position of the word and of the word after it
  assign ring_position = read_ring_base + word[4:0];
  assign ring_position_next = ring_position + 5'd1;
  assign odd_address = {read_slot, ring_position[4:1]};
  assign even_address = {read_slot, ring_position_next[4:1]};

  // Sample positions q = 256*(c + u) - m*ds
  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_position
    assign position[sample] = column_term(read_column, column_index[sample]) + disparity_term
                            + slope_term(slope_x, slope_x_negated, column_index[sample])
                            + slope_term(slope_y, slope_y_negated, row_index[sample]);
  end

  // Issue stage registers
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
      sample_column_value[sample] <= position[sample][20:8];
      sample_fraction[sample] <= position[sample][7:4];
    end
  end

  // Clamp both pixels and map the column to its byte of the 32-byte read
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
      offset_low[sample] <= byte_offset(sample_column_value[sample], ring_odd);
      offset_high[sample] <= byte_offset(sample_column_value[sample] + 13'sd1, ring_odd);
      fraction[sample] <= sample_fraction[sample];
      held[sample] <= 1'b0;
      for (int issue = 0; issue < ISSUES; issue++) begin
        if (tag_issue.issue == 4'(issue)) begin
          held[sample] <= sample_held(SAMPLES, issue, sample);
        end
      end
    end
  end

endmodule
