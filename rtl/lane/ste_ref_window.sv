// Reference window and pixel contexts

module ste_ref_window
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        active,
  input  logic [10:0] width,
  input  logic [79:0] weight_table,

  input  logic        beat_valid,
  input  logic [39:0] beat_data,
  output logic        beat_pop,

  output logic        ready,
  input  logic        capture,
  input  logic        capture_parity,

  input  issue_tag_t  tag_in,
  output logic [7:0]  reference [SAMPLES],
  output logic [4:0]  weight [SAMPLES]
);

  localparam int ISSUES = issue_count(SAMPLES);
  localparam int CENTRE = 12;

  logic [39:0] columns [9];
  logic [10:0] row_beats;
  logic [9:0]  target_column;
  logic        target_next_row;
  logic [10:0] target_beats;
  logic [7:0]  context_reference [2][WINDOW_SAMPLES];
  logic [4:0]  context_weight [2][WINDOW_SAMPLES];
  logic        weigh;
  logic        weigh_parity;

  // Stop shifting at the target pixel
  assign target_beats = 11'(target_column) + 11'd9;
  assign ready = !target_next_row && (row_beats == target_beats);
  assign beat_pop = active && beat_valid && (target_next_row || (row_beats < target_beats));

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      for (int column = 0; column < 8; column++) begin
        columns[column] <= columns[column+1];
      end
      columns[8] <= beat_data;
    end
  end

  // Count beats and target pixels
  always_ff @(posedge clk) begin
    if (reset || start) begin
      row_beats <= '0;
      target_column <= '0;
      target_next_row <= 1'b0;
    end else begin
      if (beat_pop) begin
        row_beats <= target_next_row ? 11'd1 : row_beats + 11'd1;
        target_next_row <= 1'b0;
      end
      if (capture) begin
        if (11'(target_column) == width - 11'd1) begin
          target_column <= '0;
          target_next_row <= 1'b1;
        end else begin
          target_column <= target_column + 10'd1;
        end
      end
    end
  end

  // Capture the reference samples
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int row = 0; row < WINDOW_ROWS; row++) begin
        for (int column = 0; column < WINDOW_ROWS; column++) begin
          context_reference[capture_parity][WINDOW_ROWS*row+column] <= columns[2*column][8*row +: 8];
        end
      end
    end
  end

  // Weigh one cycle after capture
  always_ff @(posedge clk) begin
    if (reset) begin
      weigh <= 1'b0;
    end else begin
      weigh <= capture;
    end
    weigh_parity <= capture_parity;
  end

  always_ff @(posedge clk) begin
    if (weigh) begin
      for (int sample = 0; sample < WINDOW_SAMPLES; sample++) begin
        context_weight[weigh_parity][sample] <= weight_table[5*weight_index(
          context_reference[weigh_parity][sample],
          context_reference[weigh_parity][CENTRE]) +: 5];
      end
    end
  end

  function automatic int weight_index(logic [7:0] sample, logic [7:0] centre);
    logic [7:0] difference;
    difference = (sample >= centre) ? sample - centre : centre - sample;
    return int'(difference[7:4]);
  endfunction

  // Select the context samples
  always_ff @(posedge clk) begin
    for (int position = 0; position < SAMPLES; position++) begin
      reference[position] <= '0;
      weight[position] <= '0;
      for (int issue = 0; issue < ISSUES; issue++) begin
        if (tag_in.issue == 4'(issue)) begin
          reference[position] <= context_reference[tag_in.parity][sample_slot(issue, position)];
          if (sample_valid(SAMPLES, issue, position)) begin
            weight[position] <= context_weight[tag_in.parity][sample_slot(issue, position)];
          end
        end
      end
    end
  end

  function automatic int sample_slot(int issue, int position);
    return WINDOW_ROWS * sample_row(SAMPLES, issue, position) + sample_column(SAMPLES, issue, position);
  endfunction

endmodule
