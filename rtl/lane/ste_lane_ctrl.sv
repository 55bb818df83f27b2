// Lane control

module ste_lane_ctrl
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic        clk,
  input  logic        reset,

  // Pass settings
  input  logic        start_pending,
  input  logic        start,
  input  logic [1:0]  lane,
  input  logic [10:0] width,
  input  logic [9:0]  height,
  input  logic        view,
  input  logic        reverse,
  output logic        active,
  output logic        idle,

  // Readiness inputs
  input  logic        window_ready,
  input  logic        up_valid,
  input  logic        fill_valid,
  input  logic        prow_valid,
  input  logic        result_available,
  input  logic        east_available,

  // Period events
  output logic        credit_take,
  output logic        context_capture,
  output logic        prefetch_parity,
  output logic        up_take,
  output logic        up_first_row,
  output logic        up_move,
  output logic        view_locate,
  output logic        view_address,
  output logic        view_capture,
  output logic        view_clamp,
  output logic [9:0]  prefetch_column,
  output logic [9:0]  prefetch_row_plane,
  output logic        chain_parity,
  output logic        lfsr_step,
  output logic        make_pert1,
  output logic        make_pert2,
  output logic        make_left,
  output logic        left_from_up,
  output logic        send,
  output logic [9:0]  chain_column,
  output logic [9:0]  chain_row,
  output logic        chain_last,

  // Read for the next cycle
  output logic [2:0]  plan_cand,
  output logic        read_valid,
  output logic [2:0]  read_cand,
  output logic [3:0]  read_issue,
  output logic [2:0]  read_row_index,
  output logic        read_parity,
  output logic [9:0]  read_column,
  output logic [10:0] read_column_base,
  output logic [4:0]  read_ring_base,
  output logic [4:0]  read_ring_next,
  output logic [4:0]  read_ring_last,
  output logic [4:0]  read_ring_last_next,
  output logic [3:0]  read_slot,

  // Ring writes for the next cycle
  output logic        fill_pop,
  output logic        image_write,
  output logic        image_write_odd,
  output logic [7:0]  image_write_address,
  output logic        prow_pop,
  output logic        plane_read,
  output logic        plane_write,
  output logic        plane_write_odd,
  output logic [7:0]  plane_write_address
);

  localparam int PERIOD = period_cycles(SAMPLES);
  localparam int ISSUES = issue_count(SAMPLES);
  localparam int STAGGER = stagger_step(SAMPLES);
  localparam int PERT1_MAKE = pert1_start(SAMPLES) - 2;
  localparam int PERT2_MAKE = pert2_start(SAMPLES) - 2;
  localparam int LEFT_MAKE = PERIOD - 2;

  // Two cycles before the first slot 0 of lane 0 let the readiness flags settle.
  localparam int LEAD = 2;

  // Derive the pass settings
  logic [10:0] last_column;
  logic [6:0]  words_per_row;
  logic [7:0]  last_lane_row;
  logic [9:0]  last_row;
  logic        match_positive;
  logic [8:0]  lead_columns;
  logic [8:0]  lag_columns;

  assign last_column = width - 11'd1;
  assign words_per_row = width[10:4];
  assign last_lane_row = height[9:2] - 8'd1;
  assign last_row = height - 10'd1;
  assign match_positive = view == reverse;
  assign lead_columns = match_positive ? 9'd12 : 9'd267;
  assign lag_columns = match_positive ? 9'd266 : 9'd11;

  // Period grid
  logic [5:0] slot;
  logic       run;
  logic       pre_valid;
  logic       chain_valid;
  logic       pre_parity;
  logic       period_end;
  logic       go;
  logic       finish;
  logic       prefetch_ready;

  // Next pixel to prefetch
  logic        target_valid;
  logic [9:0]  target_column;
  logic [7:0]  target_lane_row;
  logic [9:0]  target_row;
  logic [13:0] target_row_word;
  logic [17:0] target_row_plane;
  logic        target_parity;
  logic [3:0]  target_slot [WINDOW_ROWS];

  // Pixels in flight, indexed by pixel parity
  logic [9:0]  pixel_column [2];
  logic [9:0]  pixel_row [2];
  logic [13:0] pixel_row_word [2];
  logic [17:0] pixel_row_plane [2];
  logic [3:0]  pixel_slot [2][WINDOW_ROWS];

  // Readiness flags
  logic        ready_window;
  logic        ready_up;
  logic        ready_image;
  logic        ready_plane;
  logic [13:0] need_word;
  logic [17:0] need_plane;
  logic [13:0] need_word_held;
  logic [16:0] need_plane_held;

  // Ring write pointers and limits
  logic [2:0]  fill_beat;
  logic [5:0]  fill_word;
  logic [9:0]  fill_row;
  logic [13:0] fill_count;
  logic [3:0]  fill_slot;
  logic [14:0] fill_limit;
  logic [16:0] prow_count;
  logic [17:0] plane_limit;

  assign period_end = slot == 6'(PERIOD - 1);
  assign prefetch_ready = ready_window && ready_up && ready_image && ready_plane;

  // Decide whether the next period runs
  assign go = active && period_end
           && (target_valid || pre_valid)
           && (!target_valid || prefetch_ready)
           && (!pre_valid || (result_available && east_available));

  assign finish = run && chain_valid && !pre_valid && (slot == 6'(LEFT_MAKE));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      slot <= '0;
      run <= 1'b0;
      pre_valid <= 1'b0;
      chain_valid <= 1'b0;
      pre_parity <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      slot <= 6'(PERIOD - 1 - LEAD) - 6'(lane) * 6'(STAGGER);
      run <= 1'b0;
      pre_valid <= 1'b0;
      chain_valid <= 1'b0;
      pre_parity <= 1'b1;
    end else if (active) begin
      slot <= period_end ? 6'd0 : slot + 6'd1;
      if (period_end) begin
        run <= go;
      end
      if (go) begin
        chain_valid <= pre_valid;
        pre_valid <= target_valid;
        pre_parity <= target_parity;
      end
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // Drop idle from the registered start on, so the top never reads a stale idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= !active && !start_pending && !start;
    end
  end

  // Walk the target pixel
  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid <= 1'b0;
      target_parity <= 1'b0;
    end else if (start) begin
      target_valid <= 1'b1;
      target_parity <= 1'b0;
    end else if (go && target_valid) begin
      target_parity <= !target_parity;
      if (11'(target_column) == last_column && target_lane_row == last_lane_row) begin
        target_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      target_column <= '0;
      target_lane_row <= '0;
      target_row <= 10'(lane);
      target_row_word <= '0;
      target_row_plane <= '0;
    end else if (go && target_valid) begin
      if (11'(target_column) == last_column) begin
        target_column <= '0;
        target_lane_row <= target_lane_row + 8'd1;
        target_row <= target_row + 10'd4;
        target_row_word <= target_row_word + 14'(words_per_row);
        target_row_plane <= target_row_plane + 18'(width);
      end else begin
        target_column <= target_column + 10'd1;
      end
    end
  end

  // Map window rows to ring slots
  function automatic logic [3:0] row_slot(logic [9:0] row, int window_row, logic [9:0] row_limit);
    logic signed [11:0] image_row;
    image_row = 12'(row) + 12'(2 * window_row) - 12'sd4;
    if (image_row < 0) begin
      return 4'd0;
    end else if (image_row > 12'(row_limit)) begin
      return row_limit[3:0];
    end else begin
      return image_row[3:0];
    end
  endfunction

  for (genvar window_row = 0; window_row < WINDOW_ROWS; window_row++) begin : g_target_slot
    assign target_slot[window_row] = row_slot(target_row, window_row, last_row);
  end

  // Record the entering prefetch pixel
  always_ff @(posedge clk) begin
    if (go && target_valid) begin
      pixel_column[target_parity] <= target_column;
      pixel_row[target_parity] <= target_row;
      pixel_row_word[target_parity] <= target_row_word;
      pixel_row_plane[target_parity] <= target_row_plane;
      for (int window_row = 0; window_row < WINDOW_ROWS; window_row++) begin
        pixel_slot[target_parity][window_row] <= target_slot[window_row];
      end
    end
  end

  // Check the target pixel. The needs are three cycles old at the check,
  // which only makes it conservative because the counters never fall.
  logic [10:0] lead_column;
  logic [10:0] plane_column;

  always_ff @(posedge clk) begin
    lead_column <= (11'(target_column) + 11'(lead_columns) > last_column)
                 ? last_column
                 : 11'(target_column) + 11'(lead_columns);
    plane_column <= (11'(target_column) + 11'd256 > last_column)
                  ? last_column
                  : 11'(target_column) + 11'd256;
  end

  assign need_word = target_row_word + 14'(lead_column[10:4]);
  assign need_plane = target_row_plane + 18'(plane_column);

  always_ff @(posedge clk) begin
    need_word_held <= need_word;
    need_plane_held <= need_plane[17:1];
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      ready_window <= 1'b0;
      ready_up <= 1'b0;
      ready_image <= 1'b0;
      ready_plane <= 1'b0;
    end else begin
      ready_window <= window_ready;
      ready_up <= (target_row == 10'd0) || up_valid;
      ready_image <= fill_count > need_word_held;
      ready_plane <= prow_count > need_plane_held;
    end
  end

  // Decode the period events
  logic prefetch_event;
  logic chain_event;

  assign prefetch_event = run && pre_valid;
  assign chain_event = run && chain_valid;
  assign prefetch_parity = pre_parity;
  assign chain_parity = !pre_parity;
  assign prefetch_column = pixel_column[pre_parity];
  assign prefetch_row_plane = pixel_row_plane[pre_parity][9:0];
  assign chain_column = pixel_column[chain_parity];
  assign chain_row = pixel_row[chain_parity];
  assign chain_last = 11'(chain_column) == last_column;

  assign credit_take = go && pre_valid;
  assign context_capture = prefetch_event && (slot == 6'd0);
  assign up_take = prefetch_event && (slot == 6'd0);
  assign up_first_row = pixel_row[pre_parity] == 10'd0;
  assign up_move = prefetch_event && (slot == 6'd1);
  assign view_locate = prefetch_event && (slot == 6'd2);
  assign view_address = prefetch_event && (slot == 6'd3);
  assign view_capture = prefetch_event && (slot == 6'd5);
  assign view_clamp = prefetch_event && (slot == 6'd6);
  assign lfsr_step = chain_event && ((slot == 6'(PERT1_MAKE - 1)) || (slot == 6'(PERT2_MAKE - 1)));
  assign make_pert1 = chain_event && (slot == 6'(PERT1_MAKE));
  assign make_pert2 = chain_event && (slot == 6'(PERT2_MAKE));
  assign make_left = prefetch_event && (slot == 6'(LEFT_MAKE));
  assign left_from_up = prefetch_column == 10'd0;
  assign send = chain_event && (slot == 6'(LEFT_MAKE));

  // Plan reads two slots ahead
  logic [5:0] slot_ahead;
  logic       crossing;
  logic [7:0] entry;
  logic       entry_prefetch;
  logic       entry_role_valid;
  logic       parity_ahead;
  logic [2:0] entry_read_row;
  logic       planned_valid;
  logic       planned_at_boundary;
  logic [4:0] ring_ahead;

  assign crossing = slot >= 6'(PERIOD - 2);
  assign slot_ahead = crossing ? slot + 6'd2 - 6'(PERIOD) : slot + 6'd2;

  always_comb begin
    entry = '0;
    entry_read_row = '0;
    for (int table_slot = 0; table_slot < PERIOD; table_slot++) begin
      if (slot_ahead == 6'(table_slot)) begin
        entry = slot_entry(SAMPLES, table_slot);
      end
    end
    for (int issue = 0; issue < ISSUES; issue++) begin
      if (entry[3:0] == 4'(issue)) begin
        entry_read_row = 3'(read_row(SAMPLES, issue));
      end
    end
  end

  // Slots 0 and 1 always hold the left candidate, so a read planned across
  // the boundary belongs to the pixel that becomes the next chain pixel.
  assign entry_prefetch = (entry[6:4] == CAND_UP) || (entry[6:4] == CAND_VIEW);
  assign entry_role_valid = crossing ? pre_valid : (entry_prefetch ? pre_valid : chain_valid);
  assign parity_ahead = (crossing || entry_prefetch) ? pre_parity : !pre_parity;
  assign ring_ahead = pixel_row_word[parity_ahead][4:0];
  assign plan_cand = entry[6:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      planned_valid <= 1'b0;
      planned_at_boundary <= 1'b0;
    end else begin
      planned_valid <= active && !start && entry[7] && entry_role_valid;
      planned_at_boundary <= slot_ahead == 6'd0;
    end
    read_cand <= entry[6:4];
    read_issue <= entry[3:0];
    read_row_index <= entry_read_row;
    read_parity <= parity_ahead;
    read_column <= pixel_column[parity_ahead];
    read_column_base <= 11'(pixel_column[parity_ahead]) - 11'd4;
    read_ring_base <= ring_ahead;
    read_ring_next <= ring_ahead + 5'd1;
    read_ring_last <= ring_ahead + 5'(words_per_row) - 5'd1;
    read_ring_last_next <= ring_ahead + 5'(words_per_row);
    read_slot <= pixel_slot[parity_ahead][entry_read_row];
  end

  // A slot 0 read hangs on this cycle's decision, later reads on the period flag.
  assign read_valid = planned_valid && (planned_at_boundary ? go : run);

  // Write fill beats to the image ring
  always_comb begin
    fill_slot = row_slot(fill_row, int'(fill_beat), last_row);
    image_write = active && fill_valid && !read_valid && (15'(fill_count) <= fill_limit);
    image_write_odd = fill_count[0];
    image_write_address = {fill_slot, fill_count[4:1]};
    fill_pop = image_write;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_beat <= '0;
      fill_word <= '0;
      fill_row <= 10'(lane);
      fill_count <= '0;
    end else if (image_write) begin
      if (fill_beat == 3'd4) begin
        fill_beat <= '0;
        fill_count <= fill_count + 14'd1;
        if (7'(fill_word) == words_per_row - 7'd1) begin
          fill_word <= '0;
          fill_row <= fill_row + 10'd4;
        end else begin
          fill_word <= fill_word + 6'd1;
        end
      end else begin
        fill_beat <= fill_beat + 3'd1;
      end
    end
  end

  // Write plane beats to the plane ring
  assign plane_read = view_address;
  assign plane_write = active && prow_valid && !plane_read && (18'(prow_count) <= plane_limit);
  assign plane_write_odd = prow_count[0];
  assign plane_write_address = prow_count[8:1];
  assign prow_pop = plane_write;

  always_ff @(posedge clk) begin
    if (start) begin
      prow_count <= '0;
    end else if (plane_write) begin
      prow_count <= prow_count + 17'd1;
    end
  end

  // Bound writes by the oldest live word. The lower ends are registered
  // together with their row bases, so the limits lag the pixels by a cycle
  // and are never ahead of them.
  logic        chain_held_valid;
  logic [13:0] chain_held_word;
  logic [10:0] chain_low;
  logic        prefetch_held_valid;
  logic [17:0] prefetch_held_plane;
  logic [9:0]  prefetch_low;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      chain_held_valid <= 1'b0;
      prefetch_held_valid <= 1'b0;
    end else begin
      chain_held_valid <= chain_valid;
      prefetch_held_valid <= pre_valid;
    end
    chain_held_word <= pixel_row_word[chain_parity];
    chain_low <= (11'(chain_column) > 11'(lag_columns)) ? 11'(chain_column) - 11'(lag_columns) : 11'd0;
    prefetch_held_plane <= pixel_row_plane[pre_parity];
    prefetch_low <= (prefetch_column > 10'd256) ? prefetch_column - 10'd256 : 10'd0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_limit <= 15'd31;
      plane_limit <= 18'd511;
    end else begin
      fill_limit <= chain_held_valid ? 15'(chain_held_word) + 15'(chain_low[10:4]) + 15'd31 : 15'd31;
      plane_limit <= prefetch_held_valid
                   ? 18'((19'(prefetch_held_plane) + 19'(prefetch_low) + 19'd1022) >> 1)
                   : 18'd511;
    end
  end

endmodule
