// Candidate generator

module ste_candidate_gen
  import ste_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic        first_pass,
  input  logic [31:0] seed,
  input  logic [1:0]  lane,
  input  logic [10:0] width,
  input  logic [7:0]  dmax,
  input  logic        view,
  input  logic        reverse,

  // Up candidate of the prefetch pixel
  input  logic        up_take,
  input  logic        up_first_row,
  input  logic [31:0] up_data,
  input  logic        up_move,

  // View candidate of the prefetch pixel
  input  logic        view_address,
  input  logic [9:0]  prefetch_column,
  input  logic [9:0]  prefetch_row_plane,
  output logic [7:0]  view_read_address,
  output logic        view_read_odd,
  input  logic        view_capture,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,
  input  logic        view_clamp,

  // Chain candidates from the running best
  input  logic        chain_parity,
  input  logic [31:0] best_plane [2],
  input  logic        lfsr_step,
  input  logic        make_pert1,
  input  logic        make_pert2,
  input  logic        make_left,
  input  logic        left_from_up,

  output logic [31:0] up_plane,
  output logic [31:0] view_plane,
  output logic [31:0] left_plane,
  output logic [31:0] pert1_plane,
  output logic [31:0] pert2_plane
);

  logic [31:0] up_in;
  logic [31:0] view_in;
  logic        view_half;
  logic        view_odd;
  logic [31:0] state;
  logic [31:0] best;
  logic        match_negative;

  // Pass signs
  assign match_negative = view ^ reverse;

  // LFSR
  ste_lfsr u_lfsr (
    .clk   (clk),
    .reset (reset),
    .load  (start && first_pass),
    .seed  (seed),
    .lane  (lane),
    .step  (lfsr_step),
    .state (state)
  );

  // Up plane, moved one pass row down by 2*bp
  always_ff @(posedge clk) begin
    if (up_take) begin
      up_in <= up_first_row ? 32'd0 : up_data;
    end
  end

  always_ff @(posedge clk) begin
    if (up_move) begin
      up_plane <= clamp_plane(
        18'(up_in[15:0]) + (reverse ? -slope_step(up_in[31:24]) : slope_step(up_in[31:24])),
        9'(signed'(up_in[23:16])),
        9'(signed'(up_in[31:24])),
        dmax);
    end
  end

  function automatic logic signed [17:0] slope_step(logic [7:0] slope);
    return 18'(signed'(slope)) <<< 1;
  endfunction

  // View position from the rounded up disparity
  logic [8:0]         rounded;
  logic signed [11:0] view_column;
  logic [9:0]         clamped_column;
  logic [9:0]         view_position;

  assign rounded = 9'((17'(up_plane[15:0]) + 17'd128) >> 8);
  assign view_column = match_negative
                     ? 12'(prefetch_column) + 12'(rounded)
                     : 12'(prefetch_column) - 12'(rounded);

  always_comb begin
    if (view_column < 0) begin
      clamped_column = 10'd0;
    end else if (view_column > 12'(width) - 12'sd1) begin
      clamped_column = 10'(width - 11'd1);
    end else begin
      clamped_column = view_column[9:0];
    end
  end

  assign view_position = prefetch_row_plane + clamped_column;
  assign view_read_address = view_position[9:2];
  assign view_read_odd = view_position[1];

  always_ff @(posedge clk) begin
    if (view_address) begin
      view_half <= view_position[0];
      view_odd <= view_position[1];
    end
  end

  always_ff @(posedge clk) begin
    if (view_capture) begin
      case ({view_odd, view_half})
        2'b00: view_in <= even_data[31:0];
        2'b01: view_in <= even_data[63:32];
        2'b10: view_in <= odd_data[31:0];
        default: view_in <= odd_data[63:32];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (view_clamp) begin
      view_plane <= clamp_plane(
        18'(view_in[15:0]),
        9'(signed'(view_in[23:16])),
        9'(signed'(view_in[31:24])),
        dmax);
    end
  end

  // Left candidate, the winner moved one column by 2*ap
  assign best = best_plane[chain_parity];

  always_ff @(posedge clk) begin
    if (make_left) begin
      if (left_from_up) begin
        left_plane <= up_plane;
      end else begin
        left_plane <= clamp_plane(
          18'(best[15:0]) + (reverse ? -slope_step(best[23:16]) : slope_step(best[23:16])),
          9'(signed'(best[23:16])),
          9'(signed'(best[31:24])),
          dmax);
      end
    end
  end

  // Perturbations in image coordinates
  always_ff @(posedge clk) begin
    if (make_pert1) begin
      pert1_plane <= clamp_plane(
        18'(best[15:0]) + 18'(signed'(state[9:0])),
        9'(signed'(best[23:16])) + 9'(signed'(state[14:10])),
        9'(signed'(best[31:24])) + 9'(signed'(state[19:15])),
        dmax);
    end
  end

  always_ff @(posedge clk) begin
    if (make_pert2) begin
      pert2_plane <= clamp_plane(
        18'(best[15:0]) + 18'(signed'(state[7:0])),
        9'(signed'(best[23:16])) + 9'(signed'(state[11:8])),
        9'(signed'(best[31:24])) + 9'(signed'(state[15:12])),
        dmax);
    end
  end

endmodule
