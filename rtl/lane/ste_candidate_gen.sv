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

  // Up candidate
  input  logic        up_take,
  input  logic        up_first_row,
  input  logic [31:0] up_data,
  input  logic        up_move,

  // View candidate
  input  logic        view_locate,
  input  logic        view_address,
  input  logic [9:0]  prefetch_column,
  input  logic [9:0]  prefetch_row_plane,
  output logic [7:0]  view_read_address,
  output logic        view_read_odd,
  input  logic        view_capture,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,
  input  logic        view_clamp,

  // Chain candidates
  input  logic        chain_parity,
  input  logic [31:0] best_plane [2],
  input  logic        lfsr_step,
  input  logic        make_pert1,
  input  logic        make_pert2,
  input  logic        make_left,
  input  logic        left_from_up,

  // Plane of the read two slots ahead
  input  logic [2:0]  plan_cand,
  output logic [31:0] address_plane,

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

  // Decode the match sign
  assign match_negative = view ^ reverse;

  // Step the LFSR
  ste_lfsr u_lfsr (
    .clk   (clk),
    .reset (reset),
    .load  (start && first_pass),
    .seed  (seed),
    .lane  (lane),
    .step  (lfsr_step),
    .state (state)
  );

  // Move the up plane down a row
  always_ff @(posedge clk) begin
    if (up_take) begin
      up_in <= up_first_row ? 32'd0 : up_data;
    end
  end

  always_ff @(posedge clk) begin
    if (up_move) begin
      up_plane <= clamp_plane(
        moved_disparity(up_in[15:0], up_in[31:24], reverse),
        9'(signed'(up_in[23:16])),
        9'(signed'(up_in[31:24])),
        dmax);
    end
  end

  // Move a disparity by 2*slope, negated as complement plus one
  function automatic logic [17:0] moved_disparity(logic [15:0] disparity, logic [7:0] slope, logic negate);
    logic [17:0] step;
    step = 18'(signed'(slope)) <<< 1;
    return 18'(disparity) + (step ^ {18{negate}}) + 18'(negate);
  endfunction

  // Locate the view plane
  logic [8:0]         rounded;
  logic signed [11:0] view_column;
  logic [9:0]         clamped_column;
  logic [9:0]         view_column_held;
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

  always_ff @(posedge clk) begin
    if (view_locate) begin
      view_column_held <= clamped_column;
    end
  end

  // Address the plane a cycle after locating it
  assign view_position = prefetch_row_plane + view_column_held;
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

  // Move the winner one column
  assign best = best_plane[chain_parity];

  logic [31:0] left_next;
  logic [31:0] pert1_next;
  logic [31:0] pert2_next;

  assign left_next = left_from_up
                   ? up_plane
                   : clamp_plane(
                       moved_disparity(best[15:0], best[23:16], reverse),
                       9'(signed'(best[23:16])),
                       9'(signed'(best[31:24])),
                       dmax);

  always_ff @(posedge clk) begin
    if (make_left) begin
      left_plane <= left_next;
    end
  end

  // Perturb the best plane
  assign pert1_next = clamp_plane(
    18'(best[15:0]) + 18'(signed'(state[9:0])),
    9'(signed'(best[23:16])) + 9'(signed'(state[14:10])),
    9'(signed'(best[31:24])) + 9'(signed'(state[19:15])),
    dmax);
  assign pert2_next = clamp_plane(
    18'(best[15:0]) + 18'(signed'(state[7:0])),
    9'(signed'(best[23:16])) + 9'(signed'(state[11:8])),
    9'(signed'(best[31:24])) + 9'(signed'(state[15:12])),
    dmax);

  always_ff @(posedge clk) begin
    if (make_pert1) begin
      pert1_plane <= pert1_next;
    end
    if (make_pert2) begin
      pert2_plane <= pert2_next;
    end
  end

  // Select the addressing plane a cycle early. A candidate made in this
  // cycle is always the one planned, so its new value is taken directly and
  // the plane mux stays out of the sample addressing cycle.
  always_ff @(posedge clk) begin
    if (make_left) begin
      address_plane <= left_next;
    end else if (make_pert1) begin
      address_plane <= pert1_next;
    end else if (make_pert2) begin
      address_plane <= pert2_next;
    end else begin
      case (plan_cand)
        CAND_UP: address_plane <= up_plane;
        CAND_VIEW: address_plane <= view_plane;
        CAND_LEFT: address_plane <= left_plane;
        CAND_PERT1: address_plane <= pert1_plane;
        default: address_plane <= pert2_plane;
      endcase
    end
  end

endmodule
