// Plane input distribution

module ste_plane_dist (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset_n,
  input  logic        frame_start,
  input  logic        pass_start,
  input  logic        pass_active,
  input  logic [10:0] width,
  input  logic [9:0]  height,

  input  logic [63:0] s_plane_tdata,
  input  logic [2:0]  s_plane_tdest,
  input  logic        s_plane_tvalid,
  output logic        s_plane_tready,
  input  logic        s_plane_tuser,

  input  logic [3:0]  send_open,

  output logic [3:0]  prow_valid,
  output logic [63:0] prow_data,
  input  logic [3:0]  prow_credit,
  output logic [3:0]  prow_credits_full,

  output logic        up_valid,
  output logic [31:0] up_data,
  input  logic        up_credit,
  output logic        up_credits_full,

  output logic        plane_done
);

  localparam logic [2:0] DEST_UP = 3'd4;

  logic        accept;
  logic        aligned;
  logic        held;
  logic        take;
  logic        counted;
  logic [8:0]  beat_in_row;
  logic [10:0] row;
  logic [10:0] row_total;
  logic        count_done;
  logic        row_end;

  logic        hold_valid;
  logic [63:0] hold_data;
  logic [2:0]  hold_dest;
  logic        hold_is_prow;
  logic [1:0]  hold_lane;
  logic        dispatch;

  logic [3:0]  prow_available;
  logic [3:0]  prow_send;

  logic        hold_is_up;
  logic        up_upper;
  logic        up_available;
  logic        up_send;

  // Drop beats from a frame start up to the one with TUSER high. The fabric may still hold a beat of a frame that a core reset aborted.
  assign accept = s_plane_tvalid & s_plane_tready;
  assign take = accept & !held & (aligned | s_plane_tuser);

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      aligned <= 1'b0;
    end else if (accept && s_plane_tuser && !held) begin
      aligned <= 1'b1;
    end
  end

  // Mark the beat on TVALID that did not move at the edge where a core reset comes. It belongs to the aborted frame, so it is dropped when it moves and aligns nothing. TVALID low ends the mark, as from a source reset with the block.
  always_ff @(posedge clk) begin
    if (!port_reset_n && !reset) begin
      held <= s_plane_tvalid & !s_plane_tready;
    end else if (!s_plane_tvalid || s_plane_tready) begin
      held <= 1'b0;
    end
  end

  // Count plane-row and up-row beats of the pass
  assign counted = take & (s_plane_tdest <= DEST_UP);
  assign row_end = ({1'b0, beat_in_row} + 10'd1) == width[10:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      row_total <= 11'd0;
    end else if (pass_start) begin
      row_total <= {1'b0, height} + {3'd0, height[9:2]} - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      beat_in_row <= 9'd0;
      row <= 11'd0;
    end else if (counted) begin
      if (row_end) begin
        beat_in_row <= 9'd0;
        row <= row + 11'd1;
      end else begin
        beat_in_row <= beat_in_row + 9'd1;
      end
    end
  end

  assign count_done = row == row_total;

  // Take every other cycle at most, so the hold register never overflows
  always_ff @(posedge clk) begin
    s_plane_tready <= port_reset_n &
                      !reset &
                      !pass_start &
                      pass_active &
                      !count_done &
                      !accept &
                      (!hold_valid | dispatch);
  end

  // Hold one beat at the pin
  always_ff @(posedge clk) begin
    if (take) begin
      hold_data <= s_plane_tdata;
      hold_dest <= s_plane_tdest;
    end
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end else if (dispatch) begin
      hold_valid <= 1'b0;
    end
  end

  // Route by destination, dropping 5 to 7
  assign hold_is_prow = !hold_dest[2];
  assign hold_is_up = hold_dest == DEST_UP;
  assign hold_lane = hold_dest[1:0];
  assign up_send = hold_valid & hold_is_up & up_available & send_open[0];

  always_comb begin
    if (hold_is_prow) begin
      dispatch = hold_valid & prow_available[hold_lane] & send_open[hold_lane];
    end else if (hold_is_up) begin
      dispatch = up_send & up_upper;
    end else begin
      dispatch = hold_valid;
    end
  end

  // Drive plane-row data from the hold register. No beat is accepted in a dispatch cycle, so the data holds while prow_valid is high.
  assign prow_data = hold_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      prow_send[k] = dispatch && hold_is_prow && hold_lane == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    prow_valid <= reset ? 4'd0 : prow_send;
  end

  // Count credits of each lane's plane-row buffer
  for (genvar k = 0; k < 4; k++) begin : g_prow
    ste_link_credits u_credits (
      .clk       (clk),
      .reset     (reset),
      .send      (prow_send[k]),
      .credit    (prow_credit[k]),
      .available (prow_available[k]),
      .full      (prow_credits_full[k])
    );
  end

  // Split up-row beats into two planes for lane 0, lower column first
  always_ff @(posedge clk) begin
    if (reset || take) begin
      up_upper <= 1'b0;
    end else if (up_send) begin
      up_upper <= !up_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (up_send) begin
      up_data <= up_upper ? hold_data[63:32] : hold_data[31:0];
    end
    up_valid <= !reset && up_send;
  end

  // Count credits of lane 0's up buffer
  ste_link_credits u_up_credits (
    .clk       (clk),
    .reset     (reset),
    .send      (up_send),
    .credit    (up_credit),
    .available (up_available),
    .full      (up_credits_full)
  );

  assign plane_done = count_done & !hold_valid;

endmodule
