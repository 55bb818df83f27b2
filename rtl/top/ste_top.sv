// Fulmar-STE top level

module ste_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_clk_en,

  input  logic [63:0] s_left_tdata,
  input  logic        s_left_tvalid,
  output logic        s_left_tready,
  input  logic        s_left_tlast,
  input  logic        s_left_tuser,

  input  logic [63:0] s_right_tdata,
  input  logic        s_right_tvalid,
  output logic        s_right_tready,
  input  logic        s_right_tlast,
  input  logic        s_right_tuser,

  input  logic [63:0] s_plane_tdata,
  input  logic        s_plane_tvalid,
  output logic        s_plane_tready,
  input  logic        s_plane_tlast,
  input  logic        s_plane_tuser,
  input  logic [2:0]  s_plane_tdest,

  output logic [63:0] m_plane_tdata,
  output logic        m_plane_tvalid,
  input  logic        m_plane_tready,
  output logic        m_plane_tlast,
  output logic        m_plane_tuser,
  output logic [2:0]  m_plane_tdest,

  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Resets and clocks
  logic       rst_pin_q;
  logic       core_reset;
  logic [3:0] lane_reset_n;
  logic       lite_enable;
  logic       lite_clk;
  logic [3:0] lane_clk;
  logic [3:0] lane_gate_enable;
  logic [3:0] lane_open;
  logic [3:0] lane_busy;
  logic [3:0] lane_transfer;

  // Register file
  logic        start_request;
  logic [10:0] config_width;
  logic [9:0]  config_height;
  logic [7:0]  config_dmax;
  logic [9:0]  config_tau;
  logic [31:0] config_seed;
  logic [79:0] config_weights;

  // Sequencer
  logic        busy;
  logic [2:0]  pass;
  logic        core_in_reset;
  logic        waking;
  logic        pass_start;
  logic        frame_start;
  logic        pass_active;
  logic [3:0]  lane_run;
  logic        view;
  logic        reverse;
  logic        first_pass;
  logic [10:0] width;
  logic [9:0]  height;
  logic [7:0]  dmax;
  logic [9:0]  tau;
  logic [31:0] seed;
  logic [79:0] weights;
  logic [11:0] row_limit;
  logic        links_idle;

  // Line buffers
  logic [10:0]  left_rows;
  logic [10:0]  right_rows;
  logic         left_done;
  logic         right_done;
  logic [1:0]   left_write_busy;
  logic [1:0]   right_write_busy;
  logic         left_read_valid;
  logic         left_read_sram;
  logic [7:0]   left_read_address;
  logic         right_read_valid;
  logic         right_read_sram;
  logic [7:0]   right_read_address;
  logic         left_even_enable;
  logic         left_even_write;
  logic [7:0]   left_even_address;
  logic         left_odd_enable;
  logic         left_odd_write;
  logic [7:0]   left_odd_address;
  logic [255:0] left_write_data;
  logic         right_even_enable;
  logic         right_even_write;
  logic [7:0]   right_even_address;
  logic         right_odd_enable;
  logic         right_odd_write;
  logic [7:0]   right_odd_address;
  logic [255:0] right_write_data;
  logic [255:0] left_even_data;
  logic [255:0] left_odd_data;
  logic [255:0] right_even_data;
  logic [255:0] right_odd_data;

  // Generators and arbiters
  logic [10:0]     other_rows;
  logic [10:0]     reference_rows;
  logic [1:0]      other_write_busy;
  logic [1:0]      reference_write_busy;
  logic [3:0]      fill_request;
  logic [3:0]      fill_request_sram;
  logic [3:0][7:0] fill_request_address;
  logic [3:0]      fill_request_half;
  logic [3:0]      fill_grant;
  logic [3:0][10:0] fill_front;
  logic [3:0]      fill_done;
  logic [3:0]      fill_credits_full;
  logic            fill_read_valid;
  logic            fill_read_sram;
  logic [7:0]      fill_read_address;
  logic            fill_return_valid;
  logic [1:0]      fill_return_lane;
  logic            fill_return_sram;
  logic            fill_return_half;
  logic [3:0]      ref_request;
  logic [3:0]      ref_request_sram;
  logic [3:0][7:0] ref_request_address;
  logic [3:0][5:0] ref_request_tag;
  logic [3:0]      ref_grant;
  logic [3:0][10:0] ref_front;
  logic [3:0]      ref_done;
  logic [3:0]      ref_credits_full;
  logic            ref_read_valid;
  logic            ref_read_sram;
  logic [7:0]      ref_read_address;
  logic            ref_return_valid;
  logic [1:0]      ref_return_lane;
  logic            ref_return_sram;
  logic [5:0]      ref_return_tag;
  logic            ref_word_valid;
  logic [1:0]      ref_word_lane;
  logic [2:0]      ref_word_row;
  logic [31:0]     ref_word_data;

  // Plane paths
  logic [3:0]  prow_credits_full;
  logic        plane_done;
  logic [3:0]  merge_rows_done;
  logic [3:0]  merge_busy;
  logic        merge_empty;
  logic [2:0]  link_busy;
  logic [2:0]  link_credits_full;
  logic        last_link_credit;

  // Lane ports
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_idle;
  logic [3:0]        fill_valid;
  logic [127:0]      fill_data;
  logic [3:0]        fill_credit;
  logic [3:0]        ref_valid;
  logic [3:0][39:0]  ref_data;
  logic [3:0]        ref_credit;
  logic [3:0]        prow_valid;
  logic [63:0]       prow_data;
  logic [3:0]        prow_credit;
  logic [3:0]        res_valid;
  logic [3:0][31:0]  res_data;
  logic [3:0][9:0]   res_col;
  logic [3:0][9:0]   res_row;
  logic [3:0]        res_last;
  logic [3:0]        res_credit;
  logic [3:0]        nbr_in_valid;
  logic [3:0][31:0]  nbr_in_data;
  logic [3:0]        nbr_in_credit;
  logic [3:0]        nbr_out_valid;
  logic [3:0][31:0]  nbr_out_data;
  logic [3:0]        nbr_out_credit;
  logic [3:0]        nbr_in_credits_full;
  logic [3:0]        nbr_out_busy;

  // Register the core reset at the pin and again for each lane
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
  end

  assign core_reset = !rst_pin_q;

  always_ff @(posedge clk) begin
    lane_reset_n <= {4{rst_pin_q}};
  end

  // Register clock gate
  always_ff @(posedge clk) begin
    lite_enable <= lite_clk_en;
  end

  ste_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_enable),
    .test_enable (test_mode),
    .gated_clk   (lite_clk)
  );

  // Registers on the register clock
  ste_regs u_regs (
    .clk            (lite_clk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .core_busy      (busy),
    .core_in_reset  (core_in_reset),
    .core_pass      (pass),
    .start_request  (start_request),
    .width          (config_width),
    .height         (config_height),
    .dmax           (config_dmax),
    .tau            (config_tau),
    .seed           (config_seed),
    .weights        (config_weights)
  );

  // Sequencer
  assign links_idle = (&fill_credits_full) &
                      (&ref_credits_full) &
                      (&prow_credits_full) &
                      (&nbr_in_credits_full) &
                      !(|link_busy);

  ste_sequencer u_sequencer (
    .clk            (clk),
    .reset          (core_reset),
    .start_request  (start_request),
    .config_width   (config_width),
    .config_height  (config_height),
    .config_dmax    (config_dmax),
    .config_tau     (config_tau),
    .config_seed    (config_seed),
    .config_weights (config_weights),
    .lane_idle      (cfg_idle),
    .lane_rows_done (merge_rows_done),
    .merge_empty    (merge_empty),
    .links_idle     (links_idle),
    .left_done      (left_done),
    .right_done     (right_done),
    .plane_done     (plane_done),
    .fill_done      (fill_done),
    .ref_done       (ref_done),
    .fill_front     (fill_front),
    .ref_front      (ref_front),
    .busy           (busy),
    .pass           (pass),
    .core_in_reset  (core_in_reset),
    .waking         (waking),
    .pass_start     (pass_start),
    .pass_active    (pass_active),
    .lane_run       (lane_run),
    .cfg_valid      (cfg_valid),
    .cfg_view       (view),
    .cfg_reverse    (reverse),
    .cfg_first      (first_pass),
    .width          (width),
    .height         (height),
    .dmax           (dmax),
    .tau            (tau),
    .seed           (seed),
    .weights        (weights),
    .row_limit      (row_limit)
  );

  // Mark the start of pass 0
  assign frame_start = pass_start & first_pass;

  // Left image line buffer
  ste_line_buffer u_left_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .port_reset_n  (rst_n),
    .frame_start   (frame_start),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .width         (width),
    .height        (height),
    .row_limit     (row_limit),
    .s_tdata       (s_left_tdata),
    .s_tvalid      (s_left_tvalid),
    .s_tready      (s_left_tready),
    .s_tuser       (s_left_tuser),
    .rows_written  (left_rows),
    .image_done    (left_done),
    .write_busy    (left_write_busy),
    .read_valid    (left_read_valid),
    .read_sram     (left_read_sram),
    .read_address  (left_read_address),
    .even_enable   (left_even_enable),
    .even_write    (left_even_write),
    .even_address  (left_even_address),
    .odd_enable    (left_odd_enable),
    .odd_write     (left_odd_write),
    .odd_address   (left_odd_address),
    .write_data    (left_write_data)
  );

  ste_sram_256x256 u_left_even (
    .clk          (clk),
    .chip_enable  (left_even_enable),
    .write_enable (left_even_write),
    .address      (left_even_address),
    .write_data   (left_write_data),
    .read_data    (left_even_data)
  );

  ste_sram_256x256 u_left_odd (
    .clk          (clk),
    .chip_enable  (left_odd_enable),
    .write_enable (left_odd_write),
    .address      (left_odd_address),
    .write_data   (left_write_data),
    .read_data    (left_odd_data)
  );

  // Right image line buffer
  ste_line_buffer u_right_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .port_reset_n  (rst_n),
    .frame_start   (frame_start),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .width         (width),
    .height        (height),
    .row_limit     (row_limit),
    .s_tdata       (s_right_tdata),
    .s_tvalid      (s_right_tvalid),
    .s_tready      (s_right_tready),
    .s_tuser       (s_right_tuser),
    .rows_written  (right_rows),
    .image_done    (right_done),
    .write_busy    (right_write_busy),
    .read_valid    (right_read_valid),
    .read_sram     (right_read_sram),
    .read_address  (right_read_address),
    .even_enable   (right_even_enable),
    .even_write    (right_even_write),
    .even_address  (right_even_address),
    .odd_enable    (right_odd_enable),
    .odd_write     (right_odd_write),
    .odd_address   (right_odd_address),
    .write_data    (right_write_data)
  );

  ste_sram_256x256 u_right_even (
    .clk          (clk),
    .chip_enable  (right_even_enable),
    .write_enable (right_even_write),
    .address      (right_even_address),
    .write_data   (right_write_data),
    .read_data    (right_even_data)
  );

  ste_sram_256x256 u_right_odd (
    .clk          (clk),
    .chip_enable  (right_odd_enable),
    .write_enable (right_odd_write),
    .address      (right_odd_address),
    .write_data   (right_write_data),
    .read_data    (right_odd_data)
  );

  // Fill reads go to the other view's image, reference reads to this view's
  assign other_rows = view ? left_rows : right_rows;
  assign reference_rows = view ? right_rows : left_rows;
  assign other_write_busy = view ? left_write_busy : right_write_busy;
  assign reference_write_busy = view ? right_write_busy : left_write_busy;

  assign left_read_valid = view ? fill_read_valid : ref_read_valid;
  assign left_read_sram = view ? fill_read_sram : ref_read_sram;
  assign left_read_address = view ? fill_read_address : ref_read_address;
  assign right_read_valid = view ? ref_read_valid : fill_read_valid;
  assign right_read_sram = view ? ref_read_sram : fill_read_sram;
  assign right_read_address = view ? ref_read_address : fill_read_address;

  ste_read_arbiter #(
    .TAG_WIDTH (1)
  ) u_fill_arbiter (
    .clk             (clk),
    .reset           (core_reset),
    .request         (fill_request),
    .request_sram    (fill_request_sram),
    .request_address (fill_request_address),
    .request_tag     (fill_request_half),
    .write_busy      (other_write_busy),
    .grant           (fill_grant),
    .read_valid      (fill_read_valid),
    .read_sram       (fill_read_sram),
    .read_address    (fill_read_address),
    .return_valid    (fill_return_valid),
    .return_lane     (fill_return_lane),
    .return_sram     (fill_return_sram),
    .return_tag      (fill_return_half)
  );

  ste_read_arbiter #(
    .TAG_WIDTH (6)
  ) u_ref_arbiter (
    .clk             (clk),
    .reset           (core_reset),
    .request         (ref_request),
    .request_sram    (ref_request_sram),
    .request_address (ref_request_address),
    .request_tag     (ref_request_tag),
    .write_busy      (reference_write_busy),
    .grant           (ref_grant),
    .read_valid      (ref_read_valid),
    .read_sram       (ref_read_sram),
    .read_address    (ref_read_address),
    .return_valid    (ref_return_valid),
    .return_lane     (ref_return_lane),
    .return_sram     (ref_return_sram),
    .return_tag      (ref_return_tag)
  );

  ste_read_return u_read_return (
    .clk               (clk),
    .reset             (core_reset),
    .view              (view),
    .reverse           (reverse),
    .left_even_data    (left_even_data),
    .left_odd_data     (left_odd_data),
    .right_even_data   (right_even_data),
    .right_odd_data    (right_odd_data),
    .fill_return_valid (fill_return_valid),
    .fill_return_lane  (fill_return_lane),
    .fill_return_sram  (fill_return_sram),
    .fill_return_half  (fill_return_half),
    .ref_return_valid  (ref_return_valid),
    .ref_return_lane   (ref_return_lane),
    .ref_return_sram   (ref_return_sram),
    .ref_return_tag    (ref_return_tag),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .ref_word_valid    (ref_word_valid),
    .ref_word_lane     (ref_word_lane),
    .ref_word_row      (ref_word_row),
    .ref_word_data     (ref_word_data)
  );

  // Per-lane generators and gate control
  for (genvar k = 0; k < 4; k++) begin : g_lane

    ste_fill_gen #(
      .LANE (k)
    ) u_fill_gen (
      .clk             (clk),
      .reset           (core_reset),
      .pass_start      (pass_start),
      .pass_active     (pass_active),
      .width           (width),
      .height          (height),
      .reverse         (reverse),
      .rows_written    (other_rows),
      .send_open       (lane_open[k]),
      .request         (fill_request[k]),
      .request_sram    (fill_request_sram[k]),
      .request_address (fill_request_address[k]),
      .request_half    (fill_request_half[k]),
      .grant           (fill_grant[k]),
      .credit          (fill_credit[k]),
      .front           (fill_front[k]),
      .done            (fill_done[k]),
      .credits_full    (fill_credits_full[k])
    );

    ste_ref_gen #(
      .LANE (k)
    ) u_ref_gen (
      .clk             (clk),
      .reset           (core_reset),
      .pass_start      (pass_start),
      .pass_active     (pass_active),
      .width           (width),
      .height          (height),
      .reverse         (reverse),
      .rows_written    (reference_rows),
      .send_open       (lane_open[k]),
      .request         (ref_request[k]),
      .request_sram    (ref_request_sram[k]),
      .request_address (ref_request_address[k]),
      .request_tag     (ref_request_tag[k]),
      .grant           (ref_grant[k]),
      .word_valid      (ref_word_valid),
      .word_lane       (ref_word_lane),
      .word_row        (ref_word_row),
      .word_data       (ref_word_data),
      .ref_valid       (ref_valid[k]),
      .ref_data        (ref_data[k]),
      .credit          (ref_credit[k]),
      .front           (ref_front[k]),
      .done            (ref_done[k]),
      .credits_full    (ref_credits_full[k])
    );

    assign lane_busy[k] = !fill_credits_full[k] |
                          !ref_credits_full[k] |
                          !prow_credits_full[k] |
                          !nbr_in_credits_full[k] |
                          merge_busy[k] |
                          nbr_out_busy[k];

    assign lane_transfer[k] = cfg_valid[k] |
                              fill_valid[k] |
                              ref_valid[k] |
                              prow_valid[k] |
                              nbr_in_valid[k] |
                              res_credit[k] |
                              nbr_out_credit[k] |
                              fill_credit[k] |
                              ref_credit[k] |
                              prow_credit[k] |
                              nbr_in_credit[k] |
                              res_valid[k] |
                              nbr_out_valid[k];

    ste_gate_control u_gate_control (
      .clk        (clk),
      .force_open (core_reset | waking),
      .run        (lane_run[k]),
      .busy       (lane_busy[k]),
      .transfer   (lane_transfer[k]),
      .gate_open  (lane_open[k]),
      .enable     (lane_gate_enable[k])
    );

  end

  // Plane input to the plane-row buffers and lane 0's up link
  ste_plane_dist u_plane_dist (
    .clk               (clk),
    .reset             (core_reset),
    .port_reset_n      (rst_n),
    .frame_start       (frame_start),
    .pass_start        (pass_start),
    .pass_active       (pass_active),
    .width             (width),
    .height            (height),
    .s_plane_tdata     (s_plane_tdata),
    .s_plane_tdest     (s_plane_tdest),
    .s_plane_tvalid    (s_plane_tvalid),
    .s_plane_tready    (s_plane_tready),
    .s_plane_tuser     (s_plane_tuser),
    .send_open         (lane_open),
    .prow_valid        (prow_valid),
    .prow_data         (prow_data),
    .prow_credit       (prow_credit),
    .prow_credits_full (prow_credits_full),
    .up_valid          (nbr_in_valid[0]),
    .up_data           (nbr_in_data[0]),
    .up_credit         (nbr_in_credit[0]),
    .up_credits_full   (nbr_in_credits_full[0]),
    .plane_done        (plane_done)
  );

  // Winners to the plane output
  ste_plane_merge u_plane_merge (
    .clk            (clk),
    .reset          (core_reset),
    .port_reset_n   (rst_n),
    .pass_start     (pass_start),
    .width          (width),
    .height         (height),
    .reverse        (reverse),
    .pass           (pass),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_col        (res_col),
    .res_row        (res_row),
    .res_last       (res_last),
    .res_credit     (res_credit),
    .m_plane_tdata  (m_plane_tdata),
    .m_plane_tvalid (m_plane_tvalid),
    .m_plane_tlast  (m_plane_tlast),
    .m_plane_tuser  (m_plane_tuser),
    .m_plane_tdest  (m_plane_tdest),
    .m_plane_tready (m_plane_tready),
    .rows_done      (merge_rows_done),
    .buffer_busy    (merge_busy),
    .empty          (merge_empty)
  );

  // Lane-to-lane FIFOs in the channels
  for (genvar k = 0; k < 3; k++) begin : g_link

    ste_lane_fifo u_link_fifo (
      .clk            (clk),
      .reset          (core_reset),
      .receive_valid  (nbr_out_valid[k]),
      .receive_data   (nbr_out_data[k]),
      .receive_credit (nbr_out_credit[k]),
      .send_open      (lane_open[k+1]),
      .send_valid     (nbr_in_valid[k+1]),
      .send_data      (nbr_in_data[k+1]),
      .send_credit    (nbr_in_credit[k+1]),
      .busy           (link_busy[k]),
      .credits_full   (link_credits_full[k])
    );

    assign nbr_in_credits_full[k+1] = link_credits_full[k];
    assign nbr_out_busy[k] = link_busy[k];

  end

  // Return lane 3's link credits at once and drop its beats
  always_ff @(posedge clk) begin
    last_link_credit <= !core_reset && nbr_out_valid[3];
  end

  assign nbr_out_credit[3] = last_link_credit;
  assign nbr_out_busy[3] = 1'b0;

  // Root clock gates, one beside each lane's clock pin
  ste_clock_gate u_lane_gate0 (
    .clk         (clk),
    .enable      (lane_gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[0])
  );

  ste_clock_gate u_lane_gate1 (
    .clk         (clk),
    .enable      (lane_gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[1])
  );

  ste_clock_gate u_lane_gate2 (
    .clk         (clk),
    .enable      (lane_gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[2])
  );

  ste_clock_gate u_lane_gate3 (
    .clk         (clk),
    .enable      (lane_gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[3])
  );

  // Scan data at the lanes
  // The lanes' chains pass to and from the test ports only in test mode. In
  // func mode their scan inputs and scan_out[19:4] are held at 0, so no func
  // path runs between the test ports on the east edge and a lane up to
  // 440 um away; in the first sign-off runs such paths missed the 555 ps
  // port budget by up to 266 ps.
  logic [19:4] lane_scan_in;
  logic [19:4] lane_scan_out;
  assign lane_scan_in = scan_in[19:4] & {16{test_mode}};
  assign scan_out[19:4] = lane_scan_out & {16{test_mode}};

  // Lanes
  ste_lane u_lane0 (
    .clk            (lane_clk[0]),
    .rst_n          (lane_reset_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[7:4]),
    .scan_out       (lane_scan_out[7:4]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_lane       (2'd0),
    .cfg_width      (width),
    .cfg_height     (height),
    .cfg_dmax       (dmax),
    .cfg_tau        (tau),
    .cfg_weights    (weights),
    .cfg_seed       (seed),
    .cfg_view       (view),
    .cfg_reverse    (reverse),
    .cfg_first      (first_pass),
    .cfg_idle       (cfg_idle[0]),
    .fill_valid     (fill_valid[0]),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[0]),
    .ref_valid      (ref_valid[0]),
    .ref_data       (ref_data[0]),
    .ref_credit     (ref_credit[0]),
    .prow_valid     (prow_valid[0]),
    .prow_data      (prow_data),
    .prow_credit    (prow_credit[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_col        (res_col[0]),
    .res_row        (res_row[0]),
    .res_last       (res_last[0]),
    .res_credit     (res_credit[0]),
    .nbr_in_valid   (nbr_in_valid[0]),
    .nbr_in_data    (nbr_in_data[0]),
    .nbr_in_credit  (nbr_in_credit[0]),
    .nbr_out_valid  (nbr_out_valid[0]),
    .nbr_out_data   (nbr_out_data[0]),
    .nbr_out_credit (nbr_out_credit[0])
  );

  ste_lane u_lane1 (
    .clk            (lane_clk[1]),
    .rst_n          (lane_reset_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[11:8]),
    .scan_out       (lane_scan_out[11:8]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_lane       (2'd1),
    .cfg_width      (width),
    .cfg_height     (height),
    .cfg_dmax       (dmax),
    .cfg_tau        (tau),
    .cfg_weights    (weights),
    .cfg_seed       (seed),
    .cfg_view       (view),
    .cfg_reverse    (reverse),
    .cfg_first      (first_pass),
    .cfg_idle       (cfg_idle[1]),
    .fill_valid     (fill_valid[1]),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[1]),
    .ref_valid      (ref_valid[1]),
    .ref_data       (ref_data[1]),
    .ref_credit     (ref_credit[1]),
    .prow_valid     (prow_valid[1]),
    .prow_data      (prow_data),
    .prow_credit    (prow_credit[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_col        (res_col[1]),
    .res_row        (res_row[1]),
    .res_last       (res_last[1]),
    .res_credit     (res_credit[1]),
    .nbr_in_valid   (nbr_in_valid[1]),
    .nbr_in_data    (nbr_in_data[1]),
    .nbr_in_credit  (nbr_in_credit[1]),
    .nbr_out_valid  (nbr_out_valid[1]),
    .nbr_out_data   (nbr_out_data[1]),
    .nbr_out_credit (nbr_out_credit[1])
  );

  ste_lane u_lane2 (
    .clk            (lane_clk[2]),
    .rst_n          (lane_reset_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[15:12]),
    .scan_out       (lane_scan_out[15:12]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_lane       (2'd2),
    .cfg_width      (width),
    .cfg_height     (height),
    .cfg_dmax       (dmax),
    .cfg_tau        (tau),
    .cfg_weights    (weights),
    .cfg_seed       (seed),
    .cfg_view       (view),
    .cfg_reverse    (reverse),
    .cfg_first      (first_pass),
    .cfg_idle       (cfg_idle[2]),
    .fill_valid     (fill_valid[2]),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[2]),
    .ref_valid      (ref_valid[2]),
    .ref_data       (ref_data[2]),
    .ref_credit     (ref_credit[2]),
    .prow_valid     (prow_valid[2]),
    .prow_data      (prow_data),
    .prow_credit    (prow_credit[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .res_col        (res_col[2]),
    .res_row        (res_row[2]),
    .res_last       (res_last[2]),
    .res_credit     (res_credit[2]),
    .nbr_in_valid   (nbr_in_valid[2]),
    .nbr_in_data    (nbr_in_data[2]),
    .nbr_in_credit  (nbr_in_credit[2]),
    .nbr_out_valid  (nbr_out_valid[2]),
    .nbr_out_data   (nbr_out_data[2]),
    .nbr_out_credit (nbr_out_credit[2])
  );

  ste_lane u_lane3 (
    .clk            (lane_clk[3]),
    .rst_n          (lane_reset_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[19:16]),
    .scan_out       (lane_scan_out[19:16]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_lane       (2'd3),
    .cfg_width      (width),
    .cfg_height     (height),
    .cfg_dmax       (dmax),
    .cfg_tau        (tau),
    .cfg_weights    (weights),
    .cfg_seed       (seed),
    .cfg_view       (view),
    .cfg_reverse    (reverse),
    .cfg_first      (first_pass),
    .cfg_idle       (cfg_idle[3]),
    .fill_valid     (fill_valid[3]),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[3]),
    .ref_valid      (ref_valid[3]),
    .ref_data       (ref_data[3]),
    .ref_credit     (ref_credit[3]),
    .prow_valid     (prow_valid[3]),
    .prow_data      (prow_data),
    .prow_credit    (prow_credit[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .res_col        (res_col[3]),
    .res_row        (res_row[3]),
    .res_last       (res_last[3]),
    .res_credit     (res_credit[3]),
    .nbr_in_valid   (nbr_in_valid[3]),
    .nbr_in_data    (nbr_in_data[3]),
    .nbr_in_credit  (nbr_in_credit[3]),
    .nbr_out_valid  (nbr_out_valid[3]),
    .nbr_out_data   (nbr_out_data[3]),
    .nbr_out_credit (nbr_out_credit[3])
  );

  // The top's own scan chains are stitched by the flow
  assign scan_out[3:0] = 4'd0;

endmodule
