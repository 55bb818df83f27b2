// Lane schedule tables

package ste_lane_pkg;

  // Candidate codes in cost order
  localparam logic [2:0] CAND_UP = 3'd0;
  localparam logic [2:0] CAND_VIEW = 3'd1;
  localparam logic [2:0] CAND_LEFT = 3'd2;
  localparam logic [2:0] CAND_PERT1 = 3'd3;
  localparam logic [2:0] CAND_PERT2 = 3'd4;

  // Window size
  localparam int WINDOW_SAMPLES = 25;
  localparam int WINDOW_ROWS = 5;

  // One read slot in flight
  typedef struct packed {
    logic       valid;
    logic [2:0] cand;
    logic [3:0] issue;
    logic       parity;
  } issue_tag_t;

  function automatic int issue_count(int samples);
    return (WINDOW_SAMPLES + samples - 1) / samples;
  endfunction

  function automatic int period_cycles(int samples);
    return 3 * (issue_count(samples) + 7);
  endfunction

  function automatic int stagger_step(int samples);
    return period_cycles(samples) / 4;
  endfunction

  // Give the first read of each chain candidate
  function automatic int pert1_start(int samples);
    case (samples)
      5: return 12;
      4: return 14;
      default: return 16;
    endcase
  endfunction

  function automatic int pert2_start(int samples);
    case (samples)
      5: return 24;
      4: return 28;
      default: return 32;
    endcase
  endfunction

  // List the read slots as {read, cand, issue}
  function automatic logic [7:0] slot_entry(int samples, int slot);
    logic [7:0] entry;
    entry = 8'd0;
    case (samples)
      5: begin
        if (slot <= 4) entry = {1'b1, CAND_LEFT, 4'(slot)};
        else if (slot <= 9) entry = {1'b1, CAND_UP, 4'(slot - 5)};
        else if (slot >= 12 && slot <= 16) entry = {1'b1, CAND_PERT1, 4'(slot - 12)};
        else if (slot >= 17 && slot <= 21) entry = {1'b1, CAND_VIEW, 4'(slot - 17)};
        else if (slot >= 24 && slot <= 28) entry = {1'b1, CAND_PERT2, 4'(slot - 24)};
      end
      4: begin
        if (slot <= 6) entry = {1'b1, CAND_LEFT, 4'(slot)};
        else if (slot <= 13) entry = {1'b1, CAND_UP, 4'(slot - 7)};
        else if (slot <= 20) entry = {1'b1, CAND_PERT1, 4'(slot - 14)};
        else if (slot <= 27) entry = {1'b1, CAND_VIEW, 4'(slot - 21)};
        else if (slot <= 34) entry = {1'b1, CAND_PERT2, 4'(slot - 28)};
      end
      default: begin
        if (slot <= 8) entry = {1'b1, CAND_LEFT, 4'(slot)};
        else if (slot <= 15) entry = {1'b1, CAND_UP, 4'(slot - 9)};
        else if (slot <= 24) entry = {1'b1, CAND_PERT1, 4'(slot - 16)};
        else if (slot <= 26) entry = {1'b1, CAND_UP, 4'(slot - 18)};
        else if (slot <= 31) entry = {1'b1, CAND_VIEW, 4'(slot - 27)};
        else if (slot <= 40) entry = {1'b1, CAND_PERT2, 4'(slot - 32)};
        else if (slot <= 44) entry = {1'b1, CAND_VIEW, 4'(slot - 36)};
      end
    endcase
    return entry;
  endfunction

  // Place sample k of issue cycle g
  function automatic int sample_index(int samples, int issue, int position);
    return issue * samples + position;
  endfunction

  function automatic bit sample_valid(int samples, int issue, int position);
    return sample_index(samples, issue, position) < WINDOW_SAMPLES;
  endfunction

  function automatic int sample_row(int samples, int issue, int position);
    int index;
    index = sample_index(samples, issue, position);
    if (index >= WINDOW_SAMPLES) index = WINDOW_SAMPLES - 1;
    return index / WINDOW_ROWS;
  endfunction

  function automatic int sample_column(int samples, int issue, int position);
    int index;
    index = sample_index(samples, issue, position);
    if (index >= WINDOW_SAMPLES) index = WINDOW_SAMPLES - 1;
    return index % WINDOW_ROWS;
  endfunction

  // Give the row read by issue cycle g
  function automatic int read_row(int samples, int issue);
    return sample_row(samples, issue, samples - 1);
  endfunction

  function automatic bit sample_held(int samples, int issue, int position);
    return sample_row(samples, issue, position) < read_row(samples, issue);
  endfunction

  // Clamp a plane
  function automatic logic [31:0] clamp_plane(
    logic signed [17:0] disparity,
    logic signed [8:0]  slope_x,
    logic signed [8:0]  slope_y,
    logic [7:0]         dmax
  );
    logic signed [17:0] disparity_max;
    logic [15:0]        disparity_out;
    logic [7:0]         slope_x_out;
    logic [7:0]         slope_y_out;
    disparity_max = $signed({2'b00, dmax, 8'b0});
    if (disparity < 0) disparity_out = 16'd0;
    else if (disparity > disparity_max) disparity_out = {dmax, 8'b0};
    else disparity_out = disparity[15:0];
    if (slope_x < -9'sd112) slope_x_out = 8'(-112);
    else if (slope_x > 9'sd112) slope_x_out = 8'd112;
    else slope_x_out = slope_x[7:0];
    if (slope_y < -9'sd112) slope_y_out = 8'(-112);
    else if (slope_y > 9'sd112) slope_y_out = 8'd112;
    else slope_y_out = slope_y[7:0];
    return {slope_y_out, slope_x_out, disparity_out};
  endfunction

  // Count rows after one compressor level
  function automatic int compressed_rows(int rows);
    return 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
  endfunction

endpackage
