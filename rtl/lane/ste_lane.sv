// Stereo lane

module ste_lane
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         cfg_valid,
  input  logic [1:0]   cfg_lane,
  input  logic [10:0]  cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [7:0]   cfg_dmax,
  input  logic [9:0]   cfg_tau,
  input  logic [79:0]  cfg_weights,
  input  logic [31:0]  cfg_seed,
  input  logic         cfg_view,
  input  logic         cfg_reverse,
  input  logic         cfg_first,
  output logic         cfg_idle,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_credit,

  input  logic         ref_valid,
  input  logic [39:0]  ref_data,
  output logic         ref_credit,

  input  logic         prow_valid,
  input  logic [63:0]  prow_data,
  output logic         prow_credit,

  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic [9:0]   res_col,
  output logic [9:0]   res_row,
  output logic         res_last,
  input  logic         res_credit,

  input  logic         nbr_in_valid,
  input  logic [31:0]  nbr_in_data,
  output logic         nbr_in_credit,

  output logic         nbr_out_valid,
  output logic [31:0]  nbr_out_data,
  input  logic         nbr_out_credit
);

  // Tie scan_out low until the flow stitches the chains
  assign scan_out = 4'b0000;

  // Register the reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the settings ports
  logic        cfg_valid_q;
  logic [1:0]  cfg_lane_q;
  logic [10:0] cfg_width_q;
  logic [9:0]  cfg_height_q;
  logic [7:0]  cfg_dmax_q;
  logic [9:0]  cfg_tau_q;
  logic [79:0] cfg_weights_q;
  logic [31:0] cfg_seed_q;
  logic        cfg_view_q;
  logic        cfg_reverse_q;
  logic        cfg_first_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
    cfg_lane_q <= cfg_lane;
    cfg_width_q <= cfg_width;
    cfg_height_q <= cfg_height;
    cfg_dmax_q <= cfg_dmax;
    cfg_tau_q <= cfg_tau;
    cfg_weights_q <= cfg_weights;
    cfg_seed_q <= cfg_seed;
    cfg_view_q <= cfg_view;
    cfg_reverse_q <= cfg_reverse;
    cfg_first_q <= cfg_first;
  end

  // Hold the pass settings
  logic        start;
  logic [1:0]  lane;
  logic [10:0] width;
  logic [9:0]  height;
  logic [7:0]  dmax;
  logic [9:0]  tau;
  logic [79:0] weight_table;
  logic [31:0] seed;
  logic        view;
  logic        reverse;
  logic        first_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      lane <= '0;
      width <= 11'd32;
      height <= 10'd8;
      view <= 1'b0;
      reverse <= 1'b0;
    end else begin
      start <= cfg_valid_q;
      if (cfg_valid_q) begin
        lane <= cfg_lane_q;
        width <= cfg_width_q;
        height <= cfg_height_q;
        view <= cfg_view_q;
        reverse <= cfg_reverse_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_q) begin
      dmax <= cfg_dmax_q;
      tau <= cfg_tau_q;
      weight_table <= cfg_weights_q;
      seed <= cfg_seed_q;
      first_pass <= cfg_first_q;
    end
  end

  // Connect the receive links
  logic         fill_head_valid;
  logic [127:0] fill_head;
  logic         fill_pop;
  logic         ref_head_valid;
  logic [39:0]  ref_head;
  logic         ref_pop;
  logic         prow_head_valid;
  logic [63:0]  prow_head;
  logic         prow_pop;
  logic         up_head_valid;
  logic [31:0]  up_head;
  logic         up_pop;

  ste_link_rx #(
    .WIDTH (128)
  ) u_fill_rx (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (fill_valid),
    .in_data    (fill_data),
    .in_credit  (fill_credit),
    .head_valid (fill_head_valid),
    .head_data  (fill_head),
    .pop        (fill_pop)
  );

  ste_link_rx #(
    .WIDTH (40)
  ) u_ref_rx (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (ref_valid),
    .in_data    (ref_data),
    .in_credit  (ref_credit),
    .head_valid (ref_head_valid),
    .head_data  (ref_head),
    .pop        (ref_pop)
  );

  ste_link_rx #(
    .WIDTH (64)
  ) u_prow_rx (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (prow_valid),
    .in_data    (prow_data),
    .in_credit  (prow_credit),
    .head_valid (prow_head_valid),
    .head_data  (prow_head),
    .pop        (prow_pop)
  );

  ste_link_rx #(
    .WIDTH (32)
  ) u_nbr_rx (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (nbr_in_valid),
    .in_data    (nbr_in_data),
    .in_credit  (nbr_in_credit),
    .head_valid (up_head_valid),
    .head_data  (up_head),
    .pop        (up_pop)
  );

  // Connect the send links
  logic        result_available;
  logic        east_available;
  logic        credit_take;
  logic        send;
  logic [31:0] winner;
  logic [9:0]  chain_column;
  logic [9:0]  chain_row;
  logic        chain_last;

  ste_link_tx #(
    .WIDTH (53)
  ) u_res_tx (
    .clk        (clk),
    .reset      (reset),
    .out_valid  (res_valid),
    .out_data   ({res_last, res_row, res_col, res_data}),
    .out_credit (res_credit),
    .available  (result_available),
    .reserve    (credit_take),
    .send       (send),
    .send_data  ({chain_last, chain_row, chain_column, winner})
  );

  ste_link_tx #(
    .WIDTH (32)
  ) u_nbr_tx (
    .clk        (clk),
    .reset      (reset),
    .out_valid  (nbr_out_valid),
    .out_data   (nbr_out_data),
    .out_credit (nbr_out_credit),
    .available  (east_available),
    .reserve    (credit_take),
    .send       (send),
    .send_data  (winner)
  );

  // Control the periods
  logic        active;
  logic        window_ready;
  logic        context_capture;
  logic        prefetch_parity;
  logic        up_take;
  logic        up_first_row;
  logic        up_move;
  logic        view_locate;
  logic        view_address;
  logic        view_capture;
  logic        view_clamp;
  logic [9:0]  prefetch_column;
  logic [9:0]  prefetch_row_plane;
  logic        chain_parity;
  logic        lfsr_step;
  logic        make_pert1;
  logic        make_pert2;
  logic        make_left;
  logic        left_from_up;
  logic [2:0]  plan_cand;
  logic        read_valid;
  logic [2:0]  read_cand;
  logic [3:0]  read_issue;
  logic [2:0]  read_row_index;
  logic        read_parity;
  logic [9:0]  read_column;
  logic [10:0] read_column_base;
  logic [4:0]  read_ring_base;
  logic [4:0]  read_ring_next;
  logic [4:0]  read_ring_last;
  logic [4:0]  read_ring_last_next;
  logic [3:0]  read_slot;
  logic        image_write;
  logic        image_write_odd;
  logic [7:0]  image_write_address;
  logic        plane_read;
  logic        plane_write;
  logic        plane_write_odd;
  logic [7:0]  plane_write_address;

  ste_lane_ctrl #(
    .SAMPLES (SAMPLES)
  ) u_ctrl (
    .clk                 (clk),
    .reset               (reset),
    .start_pending       (cfg_valid_q),
    .start               (start),
    .lane                (lane),
    .width               (width),
    .height              (height),
    .view                (view),
    .reverse             (reverse),
    .active              (active),
    .idle                (cfg_idle),
    .window_ready        (window_ready),
    .up_valid            (up_head_valid),
    .fill_valid          (fill_head_valid),
    .prow_valid          (prow_head_valid),
    .result_available    (result_available),
    .east_available      (east_available),
    .credit_take         (credit_take),
    .context_capture     (context_capture),
    .prefetch_parity     (prefetch_parity),
    .up_take             (up_take),
    .up_first_row        (up_first_row),
    .up_move             (up_move),
    .view_locate         (view_locate),
    .view_address        (view_address),
    .view_capture        (view_capture),
    .view_clamp          (view_clamp),
    .prefetch_column     (prefetch_column),
    .prefetch_row_plane  (prefetch_row_plane),
    .chain_parity        (chain_parity),
    .lfsr_step           (lfsr_step),
    .make_pert1          (make_pert1),
    .make_pert2          (make_pert2),
    .make_left           (make_left),
    .left_from_up        (left_from_up),
    .send                (send),
    .chain_column        (chain_column),
    .chain_row           (chain_row),
    .chain_last          (chain_last),
    .plan_cand           (plan_cand),
    .read_valid          (read_valid),
    .read_cand           (read_cand),
    .read_issue          (read_issue),
    .read_row_index      (read_row_index),
    .read_parity         (read_parity),
    .read_column         (read_column),
    .read_column_base    (read_column_base),
    .read_ring_base      (read_ring_base),
    .read_ring_next      (read_ring_next),
    .read_ring_last      (read_ring_last),
    .read_ring_last_next (read_ring_last_next),
    .read_slot           (read_slot),
    .fill_pop            (fill_pop),
    .image_write         (image_write),
    .image_write_odd     (image_write_odd),
    .image_write_address (image_write_address),
    .prow_pop            (prow_pop),
    .plane_read          (plane_read),
    .plane_write         (plane_write),
    .plane_write_odd     (plane_write_odd),
    .plane_write_address (plane_write_address)
  );

  assign up_pop = up_take && !up_first_row;

  // Build the plane-row ring
  logic        plane_even_enable;
  logic        plane_even_write;
  logic [7:0]  plane_even_address;
  logic        plane_odd_enable;
  logic        plane_odd_write;
  logic [7:0]  plane_odd_address;
  logic [63:0] plane_write_data;
  logic [63:0] plane_even_data;
  logic [63:0] plane_odd_data;
  logic [7:0]  view_read_address;
  logic        view_read_odd;

  ste_ring_port #(
    .WIDTH (64)
  ) u_plane_port (
    .clk               (clk),
    .reset             (reset),
    .read_even         (plane_read && !view_read_odd),
    .read_odd          (plane_read && view_read_odd),
    .read_even_address (view_read_address),
    .read_odd_address  (view_read_address),
    .write             (plane_write),
    .write_odd         (plane_write_odd),
    .write_address     (plane_write_address),
    .write_data        (prow_head),
    .even_enable       (plane_even_enable),
    .even_write        (plane_even_write),
    .even_address      (plane_even_address),
    .odd_enable        (plane_odd_enable),
    .odd_write         (plane_odd_write),
    .odd_address       (plane_odd_address),
    .data_out          (plane_write_data)
  );

  ste_sram_256x64 u_plane_even (
    .clk        (clk),
    .enable     (plane_even_enable),
    .write      (plane_even_write),
    .address    (plane_even_address),
    .write_data (plane_write_data),
    .read_data  (plane_even_data)
  );

  ste_sram_256x64 u_plane_odd (
    .clk        (clk),
    .enable     (plane_odd_enable),
    .write      (plane_odd_write),
    .address    (plane_odd_address),
    .write_data (plane_write_data),
    .read_data  (plane_odd_data)
  );

  // Generate the candidates
  logic [31:0] up_plane;
  logic [31:0] view_plane;
  logic [31:0] left_plane;
  logic [31:0] pert1_plane;
  logic [31:0] pert2_plane;
  logic [31:0] address_plane;
  logic [31:0] best_plane [2];

  ste_candidate_gen u_candidate_gen (
    .clk                (clk),
    .reset              (reset),
    .start              (start),
    .first_pass         (first_pass),
    .seed               (seed),
    .lane               (lane),
    .width              (width),
    .dmax               (dmax),
    .view               (view),
    .reverse            (reverse),
    .up_take            (up_take),
    .up_first_row       (up_first_row),
    .up_data            (up_head),
    .up_move            (up_move),
    .view_locate        (view_locate),
    .view_address       (view_address),
    .prefetch_column    (prefetch_column),
    .prefetch_row_plane (prefetch_row_plane),
    .view_read_address  (view_read_address),
    .view_read_odd      (view_read_odd),
    .view_capture       (view_capture),
    .even_data          (plane_even_data),
    .odd_data           (plane_odd_data),
    .view_clamp         (view_clamp),
    .chain_parity       (chain_parity),
    .best_plane         (best_plane),
    .lfsr_step          (lfsr_step),
    .make_pert1         (make_pert1),
    .make_pert2         (make_pert2),
    .make_left          (make_left),
    .left_from_up       (left_from_up),
    .plan_cand          (plan_cand),
    .address_plane      (address_plane),
    .up_plane           (up_plane),
    .view_plane         (view_plane),
    .left_plane         (left_plane),
    .pert1_plane        (pert1_plane),
    .pert2_plane        (pert2_plane)
  );

  assign winner = best_plane[chain_parity];

  // Build the other-image ring
  logic         image_even_enable;
  logic         image_even_write;
  logic [7:0]   image_even_address;
  logic         image_odd_enable;
  logic         image_odd_write;
  logic [7:0]   image_odd_address;
  logic [127:0] image_write_data;
  logic [127:0] image_even_data;
  logic [127:0] image_odd_data;
  logic [7:0]   read_even_address;
  logic [7:0]   read_odd_address;

  ste_ring_port #(
    .WIDTH (128)
  ) u_image_port (
    .clk               (clk),
    .reset             (reset),
    .read_even         (read_valid),
    .read_odd          (read_valid),
    .read_even_address (read_even_address),
    .read_odd_address  (read_odd_address),
    .write             (image_write),
    .write_odd         (image_write_odd),
    .write_address     (image_write_address),
    .write_data        (fill_head),
    .even_enable       (image_even_enable),
    .even_write        (image_even_write),
    .even_address      (image_even_address),
    .odd_enable        (image_odd_enable),
    .odd_write         (image_odd_write),
    .odd_address       (image_odd_address),
    .data_out          (image_write_data)
  );

  ste_sram_256x128 u_image_even (
    .clk        (clk),
    .enable     (image_even_enable),
    .write      (image_even_write),
    .address    (image_even_address),
    .write_data (image_write_data),
    .read_data  (image_even_data)
  );

  ste_sram_256x128 u_image_odd (
    .clk        (clk),
    .enable     (image_odd_enable),
    .write      (image_odd_write),
    .address    (image_odd_address),
    .write_data (image_write_data),
    .read_data  (image_odd_data)
  );

  // Cost the samples
  issue_tag_t  select_tag;
  logic [4:0]  offset_low [SAMPLES];
  logic [4:0]  offset_high [SAMPLES];
  logic        held [SAMPLES];
  logic [3:0]  select_fraction [SAMPLES];

  ste_sample_addr #(
    .SAMPLES (SAMPLES)
  ) u_sample_addr (
    .clk                 (clk),
    .reset               (reset),
    .width               (width),
    .view                (view),
    .reverse             (reverse),
    .read_valid          (read_valid),
    .read_cand           (read_cand),
    .read_issue          (read_issue),
    .read_row_index      (read_row_index),
    .read_parity         (read_parity),
    .read_column         (read_column),
    .read_column_base    (read_column_base),
    .read_ring_base      (read_ring_base),
    .read_ring_next      (read_ring_next),
    .read_ring_last      (read_ring_last),
    .read_ring_last_next (read_ring_last_next),
    .read_slot           (read_slot),
    .plane               (address_plane),
    .even_address        (read_even_address),
    .odd_address         (read_odd_address),
    .tag_out             (select_tag),
    .offset_low          (offset_low),
    .offset_high         (offset_high),
    .held                (held),
    .fraction            (select_fraction)
  );

  issue_tag_t  interp_tag;
  logic [7:0]  pixel_low [SAMPLES];
  logic [7:0]  pixel_high [SAMPLES];
  logic [3:0]  interp_fraction [SAMPLES];
  logic [7:0]  reference [SAMPLES];
  logic [4:0]  weight [SAMPLES];

  ste_band_select #(
    .SAMPLES (SAMPLES)
  ) u_band_select (
    .clk          (clk),
    .reset        (reset),
    .even_data    (image_even_data),
    .odd_data     (image_odd_data),
    .tag_in       (select_tag),
    .offset_low   (offset_low),
    .offset_high  (offset_high),
    .held         (held),
    .fraction_in  (select_fraction),
    .tag_out      (interp_tag),
    .pixel_low    (pixel_low),
    .pixel_high   (pixel_high),
    .fraction_out (interp_fraction)
  );

  ste_ref_window #(
    .SAMPLES (SAMPLES)
  ) u_ref_window (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .active         (active),
    .width          (width),
    .weight_table   (weight_table),
    .beat_valid     (ref_head_valid),
    .beat_data      (ref_head),
    .beat_pop       (ref_pop),
    .ready          (window_ready),
    .capture        (context_capture),
    .capture_parity (prefetch_parity),
    .tag_in         (select_tag),
    .reference      (reference),
    .weight         (weight)
  );

  issue_tag_t  multiply_tag;
  logic [9:0]  value [SAMPLES];
  logic [2:0]  negative [SAMPLES];
  logic [2:0]  one [SAMPLES];
  logic [2:0]  two [SAMPLES];

  ste_interp #(
    .SAMPLES (SAMPLES)
  ) u_interp (
    .clk        (clk),
    .reset      (reset),
    .tau        (tau),
    .tag_in     (interp_tag),
    .pixel_low  (pixel_low),
    .pixel_high (pixel_high),
    .fraction   (interp_fraction),
    .reference  (reference),
    .weight     (weight),
    .tag_out    (multiply_tag),
    .value      (value),
    .negative   (negative),
    .one        (one),
    .two        (two)
  );

  issue_tag_t  sum_tag;
  logic [19:0] product_rows [4];

  ste_booth_mult #(
    .SAMPLES (SAMPLES)
  ) u_booth_mult (
    .clk      (clk),
    .reset    (reset),
    .tag_in   (multiply_tag),
    .value    (value),
    .negative (negative),
    .one      (one),
    .two      (two),
    .tag_out  (sum_tag),
    .rows_out (product_rows)
  );

  issue_tag_t  compare_tag;
  logic [19:0] cost;

  ste_cost_acc #(
    .SAMPLES (SAMPLES)
  ) u_cost_acc (
    .clk     (clk),
    .reset   (reset),
    .tag_in  (sum_tag),
    .rows_in (product_rows),
    .tag_out (compare_tag),
    .cost    (cost)
  );

  ste_compare_select u_compare_select (
    .clk         (clk),
    .reset       (reset),
    .tag_in      (compare_tag),
    .cost        (cost),
    .up_plane    (up_plane),
    .view_plane  (view_plane),
    .left_plane  (left_plane),
    .pert1_plane (pert1_plane),
    .pert2_plane (pert2_plane),
    .best_plane  (best_plane)
  );

endmodule
