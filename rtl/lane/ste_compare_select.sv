// Cost compare and plane select

module ste_compare_select
  import ste_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  issue_tag_t  tag_in,
  input  logic [19:0] cost,
  input  logic [31:0] up_plane,
  input  logic [31:0] view_plane,
  input  logic [31:0] left_plane,
  input  logic [31:0] pert1_plane,
  input  logic [31:0] pert2_plane,

  output logic [31:0] best_plane [2]
);

  logic [19:0] best_cost [2];

  logic [31:0] plane;
  logic        lower;
  logic        replace;

  // Pick the candidate plane
  always_comb begin
    case (tag_in.cand)
      CAND_UP: plane = up_plane;
      CAND_VIEW: plane = view_plane;
      CAND_LEFT: plane = left_plane;
      CAND_PERT1: plane = pert1_plane;
      default: plane = pert2_plane;
    endcase
  end

  // Keep the earlier candidate on a tie
  assign lower = cost < best_cost[tag_in.parity];
  assign replace = tag_in.valid && ((tag_in.cand == CAND_UP) || lower);

  always_ff @(posedge clk) begin
    if (reset) begin
      best_cost[0] <= '0;
      best_cost[1] <= '0;
      best_plane[0] <= '0;
      best_plane[1] <= '0;
    end else if (replace) begin
      best_cost[tag_in.parity] <= cost;
      best_plane[tag_in.parity] <= plane;
    end
  end

endmodule
