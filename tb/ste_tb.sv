// Fulmar-STE top-level testbench

`timescale 1ns/1ps

module ste_tb;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SIZE = 12'h008;
  localparam logic [11:0] ADDR_RANGE = 12'h00C;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_WEIGHT0 = 12'h014;
  localparam logic [11:0] ADDR_CAPS = 12'h024;

  // Reset values and writable bits
  localparam logic [31:0] RESET_SIZE = 32'h0300_0400;
  localparam logic [31:0] RESET_RANGE = 32'h0100_0040;
  localparam logic [31:0] RESET_SEED = 32'h0000_0001;
  localparam logic [31:0] MASK_CTRL = 32'h0000_0002;
  localparam logic [31:0] MASK_SIZE = 32'h03FF_07FF;
  localparam logic [31:0] MASK_RANGE = 32'h03FF_00FF;
  localparam logic [31:0] MASK_WEIGHT = 32'h1F1F_1F1F;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int SIZE_ERROR = 2;
  localparam int CORE_RESET = 3;

  // Bench limits
  localparam int MAX_PIXELS = 65536;
  localparam int RESET_CYCLES = 16;
  localparam int START_TO_RESET = 2;
  localparam int AFTER_HELD_BEATS = 3;
  localparam int LITE_TIMEOUT = 512;
  localparam int REPORT_LIMIT = 8;

  // Clock, resets and test inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_clk_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Image streams, index 0 left and 1 right
  logic [63:0] image_data [2];
  logic image_valid [2];
  logic image_last [2];
  logic image_user [2];
  logic s_left_tready;
  logic s_right_tready;

  // Plane streams
  logic [63:0] plane_data = '0;
  logic plane_valid = 1'b0;
  logic plane_last = 1'b0;
  logic [2:0] plane_dest = '0;
  logic plane_user = 1'b0;
  logic s_plane_tready;
  logic [63:0] m_plane_tdata;
  logic m_plane_tvalid;
  logic m_plane_tready = 1'b0;
  logic m_plane_tlast;
  logic [2:0] m_plane_tdest;
  logic m_plane_tuser;

  // Register interface
  logic s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic irq;

  ste_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk_en    (lite_clk_en),
    .s_left_tdata   (image_data[0]),
    .s_left_tvalid  (image_valid[0]),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (image_last[0]),
    .s_left_tuser   (image_user[0]),
    .s_right_tdata  (image_data[1]),
    .s_right_tvalid (image_valid[1]),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (image_last[1]),
    .s_right_tuser  (image_user[1]),
    .s_plane_tdata  (plane_data),
    .s_plane_tvalid (plane_valid),
    .s_plane_tready (s_plane_tready),
    .s_plane_tlast  (plane_last),
    .s_plane_tdest  (plane_dest),
    .s_plane_tuser  (plane_user),
    .m_plane_tdata  (m_plane_tdata),
    .m_plane_tvalid (m_plane_tvalid),
    .m_plane_tready (m_plane_tready),
    .m_plane_tlast  (m_plane_tlast),
    .m_plane_tdest  (m_plane_tdest),
    .m_plane_tuser  (m_plane_tuser),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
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
    .s_axil_arprot  (3'b000),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.111;
  longint watchdog_limit = 64'd4_000_000;

  // Case under test
  int width = 0;
  int height = 0;
  logic [31:0] case_regs [9];
  logic [7:0] image [2][MAX_PIXELS];
  logic [31:0] init_right [MAX_PIXELS];
  logic [31:0] expected [6][MAX_PIXELS];

  // Build parameters read from CAPS
  int samples = 0;
  int period_cycles = 0;

  // Clock bookkeeping
  longint cycle = 0;
  bit lite_enable_q = 1'b0;
  bit lite_edge = 1'b0;
  // The lite_clk_en register is on a scan chain, so in a netlist it takes
  // scan data at an edge where scan_en is high, and at the next edge the
  // gate follows that bit, not lite_clk_en, unless test_mode holds it open.
  // Such an edge may or may not be a lite_clk edge, and is not judged.
  bit enable_scanned = 1'b0;
  bit lite_edge_known = 1'b1;
  bit lite_random = 1'b0;
  bit master_mode = 1'b0;
  int master_phase = 0;
  bit master_high = 1'b0;
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int lite_reset_edges = 0;
  int functional_edges = 0;

  // Bench modes
  bit check_enable = 1'b0;
  bit random_mode = 1'b0;
  bit backpressure = 1'b0;
  bit frame_expected = 1'b0;
  bit feed_enable = 1'b0;
  bit arm_request = 1'b0;
  bit restart_request = 1'b0;
  bit held_request = 1'b0;
  bit source_reset_request = 1'b0;
  bit quiet_check = 1'b0;
  int fabric_latency = 0;

  // Image sources
  int image_beats_per_pass = 0;
  int image_beat [2];
  bit image_fire [2];
  int image_pause [2];
  bit image_stale [2];
  int image_stale_end [2];

  // Memory fabric
  logic [31:0] plane_map [2][MAX_PIXELS];
  int map_pass [2][MAX_PIXELS];
  longint map_time [2][MAX_PIXELS];
  int fabric_pass = 0;
  int fabric_row_beat = 0;
  int fabric_lane = 0;
  int fabric_up_beat = 0;
  bit fabric_first = 1'b1;
  bit plane_junk = 1'b0;
  bit plane_fire = 1'b0;
  int plane_pause = 0;
  bit plane_hold = 1'b0;
  int junk_taken = 0;
  int random_taken = 0;
  int fabric_taken = 0;
  int write_spread = 0;
  bit read_ahead = 1'b0;
  logic [72:0] ahead_beats [$];
  int ahead_peak = 0;
  bit plane_stale = 1'b0;
  int plane_stale_left = 0;
  logic [3:0] offered_pass = '0;
  int stale_taken = 0;

  // Plane output checker
  int sink_pass = 0;
  int sink_count = 0;
  int next_row [4];
  int next_col [4];
  longint last_winner [4];
  bit lane_started [4];
  bit seen [MAX_PIXELS];
  int pass_mismatches = 0;
  int max_gap = 0;
  bit frame_complete = 1'b0;
  longint frame_start_cycle = 0;
  longint frame_end_cycle = 0;
  longint pass_end_cycle = 0;
  int ready_run = 0;
  bit held_valid = 1'b0;
  logic [70:0] held_beat = '0;
  logic [41:0] lite_outputs = '0;
  int lite_changes = 0;

  // AXI-Lite responses as seen at the last lite_clk edge
  bit rvalid_seen = 1'b0;
  bit bvalid_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  bit rready_at_edge = 1'b1;
  bit bready_at_edge = 1'b1;
  bit aresetn_at_edge = 1'b0;
  bit lite_reset_near = 1'b1;

  // AXI-Lite results
  bit lite_aborted = 1'b0;
  longint read_accept_cycle = 0;
  longint write_accept_cycle = 0;
  int writes_done = 0;
  int reads_done = 0;
  int write_responses = 0;
  int read_responses = 0;

  // Stop with a verdict
  task automatic fail(input string message);
    $display("[%0d] %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
    // Hold the caller because $finish lets the time step complete
    wait (1'b0);
  endtask

  function automatic bit chance(input int one_in);
    return ($urandom % one_in) == 0;
  endfunction

  function automatic bit reverse_pass(input int pass);
    return pass == 2 || pass == 3;
  endfunction

  function automatic int reference_view(input int pass);
    return pass % 2;
  endfunction

  // Map pass coordinates to an image index
  function automatic int pixel_index(input int pass, input int row, input int col);
    int x;
    int y;
    x = reverse_pass(pass) ? width - 1 - col : col;
    y = reverse_pass(pass) ? height - 1 - row : row;
    return y * width + x;
  endfunction

  function automatic logic [31:0] weight_reset(input int index);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 4; i++)
      value[8 * i +: 8] = 8'(31 - 2 * (4 * index + i));
    return value;
  endfunction

  function automatic string plane_text(input logic [31:0] plane);
    return $sformatf("%08h (d %0d/256 a %0d b %0d)", plane, plane[15:0], $signed(plane[23:16]), $signed(plane[31:24]));
  endfunction

  // Clock from the period plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Track lite_clk and the resets at every clk edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    master_high = master_mode && cycle % 2 == master_phase;
    lite_edge = master_mode ? master_high : lite_enable_q || test_mode;
    lite_edge_known = master_mode || test_mode || !enable_scanned;

    // The lanes' scan outputs read 0 outside test mode
    // Judged at the rising edge, where test_mode has stood since the falling
    // edge; at the falling edge that changes it, the output may not have
    // followed yet.
    if (check_enable && !test_mode && scan_out[19:4] !== 16'd0)
      fail($sformatf("scan_out[19:4] reads %h outside test mode", scan_out[19:4]));
    enable_scanned = scan_en;
    lite_enable_q = lite_clk_en;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    core_run_edges = rst_n ? core_run_edges + 1 : 0;
    functional_edges = (test_mode || scan_en) ? 0 : functional_edges + 1;
    if (lite_edge && lite_edge_known) begin
      lite_reset_edges = s_axil_aresetn ? 0 : lite_reset_edges + 1;
      lite_reset_near = !s_axil_aresetn || !aresetn_at_edge;
      aresetn_at_edge = s_axil_aresetn;
      rready_at_edge = s_axil_rready;
      bready_at_edge = s_axil_bready;

      // Count the responses that the master takes
      write_responses = write_responses + int'(s_axil_aresetn && s_axil_bvalid && s_axil_bready);
      read_responses = read_responses + int'(s_axil_aresetn && s_axil_rvalid && s_axil_rready);
    end
    // An edge with scan_en high loads a netlist's registers from their
    // chains in place of the reset, so the reset's edges count again from
    // the next edge with scan_en low.
    if (scan_en)
      lite_reset_edges = 0;
  end

  // Drive and check the streams between clk edges
  always @(negedge clk) begin
    // Raise lite_clk_en in the clk cycle that starts at a rising edge of the master's clock
    if (lite_random)
      lite_clk_en = 1'($urandom);
    else if (master_mode)
      lite_clk_en = master_high;
    else
      lite_clk_en = !lite_clk_en;

    if (arm_request) begin
      arm_frame();
      arm_request = 1'b0;
    end
    if (restart_request) begin
      restart_partners();
      restart_request = 1'b0;
    end
    if (held_request) begin
      offer_held_beats();
      held_request = 1'b0;
    end
    if (source_reset_request) begin
      arm_frame();
      feed_enable = 1'b0;
      source_reset_request = 1'b0;
    end

    if (cycle > watchdog_limit)
      fail($sformatf("watchdog expired (sink in pass %0d with %0d winners)", sink_pass, sink_count));

    check_outputs();
    step_image(0);
    step_image(1);
    step_fabric();
    step_sink();
  end

  initial begin
    #2_000_000;
    fail("watchdog expired at 2 ms of simulated time");
  end

  // Port rules that hold in every cycle
  task automatic check_outputs();
    logic [41:0] outputs;
    bit streams_busy;

    outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
               s_axil_rvalid, s_axil_rdata, s_axil_rresp, irq};
    if (check_enable && lite_edge_known && !lite_edge && outputs != lite_outputs)
      fail($sformatf("AXI-Lite outputs changed on a clk edge that is not a %s edge (%h to %h)",
                     master_mode ? "rising master clock" : "lite_clk", lite_outputs, outputs));
    lite_changes = lite_changes + int'(check_enable && outputs != lite_outputs);
    lite_outputs = outputs;

    // Check that a response holds until the master takes it
    if (check_enable && lite_edge && functional_edges >= 3 && !lite_reset_near) begin
      if (rvalid_seen && !rready_at_edge && (!s_axil_rvalid || s_axil_rdata !== rdata_seen))
        fail($sformatf("RVALID or RDATA changed while RREADY was low (RDATA %08h to %08h)", rdata_seen, s_axil_rdata));
      if (bvalid_seen && !bready_at_edge && !s_axil_bvalid)
        fail("BVALID fell while BREADY was low");
    end
    rvalid_seen = s_axil_rvalid;
    rdata_seen = s_axil_rdata;
    bvalid_seen = s_axil_bvalid;
    if (!check_enable || functional_edges < 2)
      return;

    // Allow one edge for the reset pin register
    streams_busy = s_left_tready || s_right_tready || s_plane_tready || m_plane_tvalid;
    if (core_reset_edges >= 2 && streams_busy)
      fail("a stream TREADY or TVALID is high while rst_n is asserted");
    if (lite_reset_edges >= 2 && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
      fail("an AXI-Lite ready or valid output is high while s_axil_aresetn is asserted");
    if (!random_mode && !frame_expected && streams_busy)
      fail("a stream TREADY or TVALID is high while no frame runs");
    if (quiet_check && (streams_busy || irq))
      fail("a stream or irq moved during the idle stretch");
  endtask

  // Load the initial planes and start the fabric order at pass 0
  task automatic arm_fabric();
    for (int i = 0; i < width * height; i++) begin
      plane_map[1][i] = init_right[i];
      map_pass[1][i] = -1;
      map_time[1][i] = -64'd1_000_000;
      map_pass[0][i] = -2;
    end
    fabric_pass = 0;
    fabric_row_beat = 0;
    fabric_lane = 0;
    fabric_up_beat = 0;
    fabric_first = 1'b1;
    fabric_taken = 0;
    ahead_beats.delete();
    ahead_peak = 0;
  endtask

  // Expect the first winner of a frame
  task automatic arm_sink();
    for (int i = 0; i < width * height; i++)
      seen[i] = 1'b0;
    sink_pass = 0;
    sink_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      next_row[lane] = lane;
      next_col[lane] = 0;
      lane_started[lane] = 1'b0;
    end
    pass_mismatches = 0;
    max_gap = 0;
    frame_complete = 1'b0;
    held_valid = 1'b0;
  endtask

  // Restart every stream at the first beat of a frame
  // A source that replaces a beat it holds must first take TVALID low, as a
  // source reset does, so every stream stays low for one edge here.
  task automatic arm_frame();
    image_beats_per_pass = height * width / 8;
    for (int side = 0; side < 2; side++) begin
      image_beat[side] = 0;
      image_valid[side] = 1'b0;
      image_last[side] = 1'b0;
      image_user[side] = 1'b0;
      image_fire[side] = 1'b0;
      image_pause[side] = 1;
      image_stale[side] = 1'b0;
    end

    arm_fabric();
    plane_valid = 1'b0;
    plane_junk = 1'b0;
    plane_fire = 1'b0;
    plane_pause = 1;
    plane_stale = 1'b0;

    arm_sink();
    feed_enable = 1'b1;
  endtask

  // Abandon the aborted frame but keep every beat that a source holds on TVALID
  task automatic restart_partners();
    // Send the rest of the aborted frame, or only the held beat if it was the first
    for (int side = 0; side < 2; side++) begin
      image_stale[side] = image_valid[side] || image_beat[side] != 0;
      image_stale_end[side] = image_beat[side] == 0 ? 1 : 6 * image_beats_per_pass;
    end
    image_beats_per_pass = height * width / 8;

    // Let a beat that has just moved go with the aborted frame
    if (plane_fire) begin
      plane_valid = 1'b0;
      plane_fire = 1'b0;
    end
    plane_stale = plane_valid;
    arm_fabric();
    arm_sink();
    feed_enable = 1'b1;
    $display("[%0d] sources keep their beats: left %0d, right %0d, plane %0d", cycle,
             image_valid[0], image_valid[1], plane_stale);
  endtask

  // Offer the first beat of a frame that software never starts, with data of its own
  task automatic offer_held_beats();
    arm_frame();
    feed_enable = 1'b0;
    for (int side = 0; side < 2; side++) begin
      image_data[side] = {$urandom, $urandom};
      image_last[side] = 1'b0;
      image_user[side] = 1'b1;
      image_valid[side] = 1'b1;
    end
    plane_data = {$urandom, $urandom};
    plane_dest = 3'd0;
    plane_last = 1'b0;
    plane_user = 1'b1;
    plane_valid = 1'b1;
  endtask

  // Accepted input beats must belong to the running pass
  task automatic check_input_beat(input string stream, input int pass);
    if (!frame_expected)
      fail($sformatf("%s accepted a beat while no frame runs", stream));
    if (pass != sink_pass)
      fail($sformatf("%s accepted a beat of pass %0d while pass %0d runs", stream, pass, sink_pass));
  endtask

  // Hold off a source for a while under backpressure
  function automatic int random_pause();
    if (chance(128))
      return 100 + $urandom % 500;
    if (chance(12))
      return 1 + $urandom % 64;
    return 0;
  endfunction

  // Image source of one side
  task automatic step_image(input int side);
    bit ready;
    int pass;
    int beat;
    int row;
    int column;
    int y;

    ready = side == 0 ? s_left_tready : s_right_tready;
    if (image_fire[side]) begin
      image_beat[side] = image_beat[side] + 1;
      image_valid[side] = 1'b0;
      if (backpressure)
        image_pause[side] = random_pause();
    end

    // Go on to the next frame once the aborted one has been sent
    if (image_stale[side] && image_beat[side] == image_stale_end[side]) begin
      image_beat[side] = 0;
      image_stale[side] = 1'b0;
    end

    if (random_mode) begin
      if (!image_valid[side] || core_reset_edges > 0) begin
        image_valid[side] = 1'($urandom);
        image_data[side] = {$urandom, $urandom};
        image_last[side] = 1'($urandom);
        image_user[side] = 1'($urandom);
      end
      image_fire[side] = image_valid[side] && ready;
      random_taken = random_taken + int'(image_fire[side]);
      return;
    end

    if (image_pause[side] > 0) begin
      image_pause[side] = image_pause[side] - 1;
    end else if (!image_valid[side] && feed_enable && image_beat[side] < 6 * image_beats_per_pass) begin
      pass = image_beat[side] / image_beats_per_pass;
      beat = image_beat[side] % image_beats_per_pass;
      row = beat / (width / 8);
      column = 8 * (beat % (width / 8));
      y = reverse_pass(pass) ? height - 1 - row : row;
      for (int i = 0; i < 8; i++)
        image_data[side][8 * i +: 8] = image[side][y * width + column + i];
      image_last[side] = column == width - 8;
      image_user[side] = image_beat[side] == 0;
      image_valid[side] = 1'b1;
    end

    image_fire[side] = image_valid[side] && ready;
    if (image_fire[side] && image_stale[side])
      stale_taken = stale_taken + 1;
    else if (image_fire[side])
      check_input_beat(side == 0 ? "s_left" : "s_right", image_beat[side] / image_beats_per_pass);
  endtask

  // Step the fabric order past a beat
  task automatic advance_fabric(input bit up);
    int half;

    half = width / 2;
    if (up) begin
      fabric_up_beat = fabric_up_beat + 1;
    end else begin
      fabric_lane = fabric_lane + 1;
      if (fabric_lane == 4) begin
        fabric_lane = 0;
        fabric_row_beat = fabric_row_beat + 1;
      end
    end
    fabric_first = 1'b0;

    if (fabric_row_beat == height / 4 * half && fabric_up_beat == (height / 4 - 1) * half) begin
      fabric_pass = fabric_pass + 1;
      fabric_row_beat = 0;
      fabric_lane = 0;
      fabric_up_beat = 0;
      fabric_first = 1'b1;
    end
  endtask

  // Read the next plane beat once the writes of both planes have completed
  function automatic bit read_plane_beat(output logic [63:0] beat_data, output logic [2:0] dest,
                                         output bit last, output bit user);
    int half;
    int row_beats;
    int up_beats;
    bit up;
    int view;
    int needed;
    int row;
    int pair;
    int pixel;
    logic [63:0] data;

    half = width / 2;
    row_beats = height / 4 * half;
    up_beats = (height / 4 - 1) * half;
    up = fabric_lane == 0 && fabric_up_beat < up_beats &&
         (fabric_row_beat >= row_beats || fabric_row_beat >= fabric_up_beat + half + 192);

    if (up) begin
      view = reference_view(fabric_pass);
      needed = fabric_pass;
      row = 4 * (fabric_up_beat / half) + 3;
      pair = fabric_up_beat % half;
    end else begin
      view = 1 - reference_view(fabric_pass);
      needed = fabric_pass - 1;
      row = 4 * (fabric_row_beat / half) + fabric_lane;
      pair = fabric_row_beat % half;
    end

    beat_data = '0;
    dest = '0;
    last = 1'b0;
    user = 1'b0;
    for (int i = 0; i < 2; i++) begin
      pixel = pixel_index(fabric_pass, row, 2 * pair + i);
      if (map_pass[view][pixel] != needed || cycle + 1 < map_time[view][pixel] + fabric_latency)
        return 1'b0;
      data[32 * i +: 32] = plane_map[view][pixel];
    end

    beat_data = data;
    dest = up ? 3'd4 : 3'(fabric_lane);
    last = pair == half - 1;
    user = fabric_first && fabric_pass == 0;
    return 1'b1;
  endfunction

  // Passes whose plane input the block has taken
  function automatic int passes_taken();
    return read_ahead ? fabric_taken : fabric_pass;
  endfunction

  // Offer the next plane beat as soon as it can be read
  function automatic bit load_plane_beat();
    logic [63:0] beat_data;
    logic [2:0] dest;
    bit last;
    bit user;

    if (!read_plane_beat(beat_data, dest, last, user))
      return 1'b0;
    plane_data = beat_data;
    plane_dest = dest;
    plane_last = last;
    plane_user = user;
    plane_junk = 1'b0;
    return 1'b1;
  endfunction

  // Read one beat a cycle ahead of the stream, each as early as its writes allow
  task automatic read_ahead_step();
    logic [63:0] beat_data;
    logic [2:0] dest;
    bit last;
    bit user;
    int pass;

    if (!feed_enable || fabric_pass >= 6 || !read_plane_beat(beat_data, dest, last, user))
      return;
    pass = fabric_pass;
    if (fabric_first && pass > 0 && sink_pass < pass)
      $display("[%0d] fabric reads the first plane beat of pass %0d before pass %0d has ended", cycle, pass, pass - 1);
    else if (fabric_first && pass > 0)
      $display("[%0d] fabric reads the first plane beat of pass %0d, %0d cycles after the last winner of pass %0d",
               cycle, pass, cycle - pass_end_cycle, pass - 1);
    advance_fabric(dest == 3'd4);
    ahead_beats.push_back({fabric_pass != pass, 3'(pass), user, last, dest, beat_data});
    if (ahead_beats.size() > ahead_peak)
      ahead_peak = ahead_beats.size();
  endtask

  // Offer the oldest beat read ahead
  task automatic offer_ahead();
    logic [72:0] beat;

    beat = ahead_beats.pop_front();
    plane_data = beat[63:0];
    plane_dest = beat[66:64];
    plane_last = beat[67];
    plane_user = beat[68];
    offered_pass = {beat[72], beat[71:69]};
    plane_junk = 1'b0;
    plane_valid = 1'b1;
  endtask

  // Memory fabric on the plane input
  task automatic step_fabric();
    bit ready;

    ready = s_plane_tready;
    if (plane_fire) begin
      if (plane_stale)
        plane_stale = 1'b0;
      else if (!plane_junk && read_ahead && offered_pass[3])
        fabric_taken = int'(offered_pass[2:0]) + 1;
      else if (!plane_junk && !read_ahead)
        advance_fabric(plane_dest == 3'd4);
      plane_valid = 1'b0;
      if (backpressure)
        plane_pause = random_pause();
    end

    if (random_mode) begin
      if (!plane_valid || core_reset_edges > 0) begin
        plane_valid = 1'($urandom);
        plane_data = {$urandom, $urandom};
        plane_dest = 3'($urandom);
        plane_last = 1'($urandom);
        plane_user = 1'($urandom);
        plane_junk = 1'b1;
      end
      plane_fire = plane_valid && ready;
      random_taken = random_taken + int'(plane_fire);
      return;
    end

    if (read_ahead)
      read_ahead_step();

    // Send more beats of the aborted frame after the held one, as the interface allows
    if (plane_pause > 0) begin
      plane_pause = plane_pause - 1;
    end else if (!plane_valid && feed_enable && plane_stale_left > 0) begin
      plane_data = {$urandom, $urandom};
      plane_dest = 3'($urandom % 4);
      plane_last = 1'b0;
      plane_user = 1'b0;
      plane_junk = 1'b0;
      plane_stale = 1'b1;
      plane_valid = 1'b1;
      plane_stale_left = plane_stale_left - 1;
    end else if (!plane_valid && feed_enable && !plane_hold && (read_ahead ? ahead_beats.size() > 0 : fabric_pass < 6)) begin
      if (backpressure && !fabric_first && chance(48)) begin
        plane_data = {$urandom, $urandom};
        plane_dest = 3'(5 + $urandom % 3);
        plane_last = 1'b0;
        plane_user = 1'b0;
        plane_junk = 1'b1;
        plane_valid = 1'b1;
      end else if (read_ahead) begin
        offer_ahead();
      end else begin
        plane_valid = load_plane_beat();
      end
    end

    plane_fire = plane_valid && ready;
    junk_taken = junk_taken + int'(plane_fire && plane_junk);
    if (plane_fire && plane_stale)
      stale_taken = stale_taken + 1;
    else if (plane_fire)
      check_input_beat(plane_junk ? "s_plane (TDEST 5 to 7)" : "s_plane",
                       read_ahead ? int'(offered_pass[2:0]) : fabric_pass);
  endtask

  // Check one winner and store it in the fabric
  task automatic record_winner();
    logic [31:0] plane;
    int x;
    int y;
    int pass;
    int row;
    int col;
    int lane;
    int pixel;
    int view;
    longint arrival;

    plane = m_plane_tdata[31:0];
    x = int'(m_plane_tdata[41:32]);
    y = int'(m_plane_tdata[51:42]);
    pass = int'(m_plane_tdata[54:52]);
    arrival = cycle + 1;

    if (sink_pass >= 6)
      fail($sformatf("winner at x %0d y %0d after the sixth pass", x, y));
    if (m_plane_tdata[63:55] != '0)
      fail($sformatf("winner bits 63:55 are %h, not zero", m_plane_tdata[63:55]));
    if (pass != sink_pass)
      fail($sformatf("winner at x %0d y %0d carries pass %0d during pass %0d", x, y, pass, sink_pass));
    if (x >= width || y >= height)
      fail($sformatf("winner at x %0d y %0d lies outside the %0d x %0d image", x, y, width, height));
    if (m_plane_tuser != (sink_count == 0))
      fail($sformatf("TUSER is %0d on winner %0d of pass %0d", m_plane_tuser, sink_count, pass));

    // Check the lane order
    row = reverse_pass(pass) ? height - 1 - y : y;
    col = reverse_pass(pass) ? width - 1 - x : x;
    lane = row % 4;
    pixel = y * width + x;
    if (int'(m_plane_tdest) != lane)
      fail($sformatf("winner of pass row %0d has TDEST %0d", row, m_plane_tdest));
    if (seen[pixel])
      fail($sformatf("pass %0d sent x %0d y %0d twice", pass, x, y));
    if (row != next_row[lane] || col != next_col[lane])
      fail($sformatf("lane %0d sent pass row %0d column %0d where row %0d column %0d was due",
                     lane, row, col, next_row[lane], next_col[lane]));
    if (m_plane_tlast != (col == width - 1))
      fail($sformatf("TLAST is %0d on pass row %0d column %0d", m_plane_tlast, row, col));

    // Start of a pass
    if (sink_count == 0 && pass > 0) begin
      if (passes_taken() < pass)
        fail($sformatf("pass %0d began before the plane input of pass %0d was taken", pass, pass - 1));
      if (image_beat[0] < pass * image_beats_per_pass || image_beat[1] < pass * image_beats_per_pass)
        fail($sformatf("pass %0d began before the images of pass %0d were taken", pass, pass - 1));
    end

    // Compare with the reference model
    if (plane !== expected[pass][pixel]) begin
      if (pass_mismatches < REPORT_LIMIT)
        $display("[%0d] mismatch pass %0d x %0d y %0d lane %0d: expected %s, got %s",
                 cycle, pass, x, y, lane, plane_text(expected[pass][pixel]), plane_text(plane));
      pass_mismatches = pass_mismatches + 1;
    end

    // Measure the winner spacing of the lane
    if (lane_started[lane] && arrival - last_winner[lane] > max_gap)
      max_gap = int'(arrival - last_winner[lane]);
    lane_started[lane] = 1'b1;
    last_winner[lane] = arrival;

    // Store the plane for the fabric
    view = reference_view(pass);
    plane_map[view][pixel] = plane;
    map_pass[view][pixel] = pass;
    map_time[view][pixel] = write_spread > 0 ? arrival + $urandom % write_spread : arrival;
    seen[pixel] = 1'b1;
    next_col[lane] = next_col[lane] + 1;
    if (next_col[lane] == width) begin
      next_col[lane] = 0;
      next_row[lane] = next_row[lane] + 4;
    end
    sink_count = sink_count + 1;

    // End of a pass
    if (sink_count == width * height) begin
      $display("[%0d] pass %0d complete, %0d winners, %0d mismatches", arrival, pass, sink_count, pass_mismatches);
      if (pass_mismatches != 0)
        fail($sformatf("pass %0d has %0d winners that differ from the reference model", pass, pass_mismatches));
      sink_pass = sink_pass + 1;
      sink_count = 0;
      pass_end_cycle = arrival;
      for (int i = 0; i < width * height; i++)
        seen[i] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        next_row[i] = i;
        next_col[i] = 0;
        lane_started[i] = 1'b0;
      end
      if (sink_pass == 6) begin
        frame_complete = 1'b1;
        frame_end_cycle = arrival;
      end
    end
  endtask

  // Plane output
  task automatic step_sink();
    logic [70:0] beat;

    if (random_mode) begin
      m_plane_tready = 1'($urandom);
    end else if (backpressure) begin
      if (ready_run == 0) begin
        m_plane_tready = !m_plane_tready;
        ready_run = m_plane_tready ? 1 + $urandom % 96 : 1 + $urandom % (chance(16) ? 400 : 40);
      end
      ready_run = ready_run - 1;
    end else begin
      m_plane_tready = 1'b1;
    end

    // Check that a stalled beat is held, once a reset has worked through the core
    beat = {m_plane_tdata, m_plane_tlast, m_plane_tdest, m_plane_tuser, m_plane_tvalid, 2'b00};
    if (check_enable && held_valid && core_run_edges > 8 && functional_edges > 8 && beat != held_beat)
      fail("m_plane changed TVALID or its beat before the beat was taken");
    held_valid = m_plane_tvalid && !m_plane_tready;
    held_beat = beat;

    if (m_plane_tvalid && m_plane_tready && check_enable && !random_mode)
      record_winner();
  endtask

  // Check for the clk edge before the next lite_clk edge, or the master's own edge
  function automatic bit at_lite_slot();
    if (master_mode)
      return (cycle + 1) % 2 == master_phase;
    return lite_enable_q || test_mode;
  endfunction

  task automatic lite_slot();
    do
      @(negedge clk);
    while (!at_lite_slot());
  endtask

  // Give up a transfer that a register reset cut short
  function automatic bit lite_cut();
    if (s_axil_aresetn)
      return 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    lite_aborted = 1'b1;
    return 1'b1;
  endfunction

  // AXI-Lite write
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input bit now = 1'b0, input bit random_ready = 1'b0);
    bit address_fire;
    bit data_fire;
    int waited;

    lite_aborted = 1'b0;
    if (!(now && at_lite_slot()))
      lite_slot();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      if (lite_cut())
        return;
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      if (address_fire || data_fire)
        write_accept_cycle = cycle + 1;
      lite_slot();
      if (address_fire)
        s_axil_awvalid = 1'b0;
      if (data_fire)
        s_axil_wvalid = 1'b0;
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("AXI-Lite write to %03h was not accepted", address));
    end

    waited = 0;
    forever begin
      if (lite_cut())
        return;
      if (random_ready)
        s_axil_bready = 1'($urandom);
      if (s_axil_bvalid && s_axil_bready)
        break;
      lite_slot();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("AXI-Lite write to %03h got no response", address));
    end
    writes_done = writes_done + 1;
    if (s_axil_bresp != 2'b00)
      fail($sformatf("AXI-Lite write to %03h answered %0d, not OKAY", address, s_axil_bresp));
    if (random_ready) begin
      lite_slot();
      s_axil_bready = 1'b1;
    end
  endtask

  // AXI-Lite read
  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, input bit now = 1'b0,
                           input bit random_ready = 1'b0);
    int waited;

    lite_aborted = 1'b0;
    data = '0;
    if (!(now && at_lite_slot()))
      lite_slot();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      if (lite_cut())
        return;
      if (s_axil_arready)
        break;
      lite_slot();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("AXI-Lite read of %03h was not accepted", address));
    end
    read_accept_cycle = cycle + 1;
    lite_slot();
    s_axil_arvalid = 1'b0;
    if (random_ready)
      s_axil_araddr = 12'($urandom);

    waited = 0;
    forever begin
      if (lite_cut())
        return;
      if (random_ready)
        s_axil_rready = 1'($urandom);
      if (s_axil_rvalid && s_axil_rready)
        break;
      lite_slot();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("AXI-Lite read of %03h returned no data", address));
    end
    reads_done = reads_done + 1;
    if (s_axil_rresp != 2'b00)
      fail($sformatf("AXI-Lite read of %03h answered %0d, not OKAY", address, s_axil_rresp));
    data = s_axil_rdata;
    if (random_ready) begin
      lite_slot();
      s_axil_rready = 1'b1;
    end
  endtask

  // Read with RREADY low for a while and ARADDR moved to another register
  task automatic stalled_read(input logic [11:0] address, input logic [11:0] other, input int edges,
                              output logic [31:0] data);
    int waited;

    lite_slot();
    s_axil_rready = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (!s_axil_arready) begin
      lite_slot();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("AXI-Lite read of %03h was not accepted", address));
    end
    lite_slot();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = other;

    repeat (edges) lite_slot();
    if (!s_axil_rvalid)
      fail($sformatf("RVALID of the read of %03h fell before RREADY rose", address));
    data = s_axil_rdata;
    s_axil_rready = 1'b1;
    lite_slot();
    if (s_axil_rvalid)
      fail($sformatf("RVALID of the read of %03h stayed high after the handshake", address));
  endtask

  // Read a register and compare it
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;

    lite_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  // Read STATUS and compare the bits under mask
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                               output logic [31:0] data);
    lite_read(ADDR_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, data, value, mask));
  endtask

  // Read a text file of hex words
  task automatic load_words(input string path, input int target, input int pass, input int count);
    int file;
    int found;
    string line;
    logic [31:0] value;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    found = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        continue;
      if (found < count) begin
        case (target)
          0: image[0][found] = value[7:0];
          1: image[1][found] = value[7:0];
          2: init_right[found] = value;
          3: expected[pass][found] = value;
          default: case_regs[found] = value;
        endcase
      end
      found = found + 1;
    end
    $fclose(file);
    if (found != count)
      fail($sformatf("%s holds %0d words, expected %0d", path, found, count));
  endtask

  // Read a case from tests/cases
  task automatic load_case(input string name);
    string folder;
    int pixels;

    folder = {"tests/cases/", name, "/"};
    load_words({folder, "regs.hex"}, 4, 0, 9);
    width = int'(case_regs[7]);
    height = int'(case_regs[8]);
    pixels = width * height;
    if (case_regs[0] != ((height << 16) | width))
      fail($sformatf("case %s: SIZE %08h disagrees with %0d x %0d", name, case_regs[0], width, height));
    if (width < 32 || width % 16 != 0 || height < 8 || height % 4 != 0 || pixels > MAX_PIXELS)
      fail($sformatf("case %s: the bench cannot run %0d x %0d", name, width, height));

    load_words({folder, "left.hex"}, 0, 0, pixels);
    load_words({folder, "right.hex"}, 1, 0, pixels);
    load_words({folder, "init_right.hex"}, 2, 0, pixels);
    for (int pass = 0; pass < 6; pass++)
      load_words({folder, $sformatf("expect_pass%0d.hex", pass)}, 3, pass, pixels);
    $display("[%0d] case %s loaded, %0d x %0d", cycle, name, width, height);
  endtask

  // Restart the streams from the run thread
  task automatic request_arm();
    arm_request = 1'b1;
    do
      @(negedge clk);
    while (arm_request);
  endtask

  task automatic request_restart();
    restart_request = 1'b1;
    do
      @(negedge clk);
    while (restart_request);
  endtask

  task automatic request_held_beats();
    held_request = 1'b1;
    do
      @(negedge clk);
    while (held_request);
  endtask

  task automatic request_source_reset();
    source_reset_request = 1'b1;
    do
      @(negedge clk);
    while (source_reset_request);
  endtask

  // Both resets from power-up, then read the build parameters
  task automatic power_on();
    logic [31:0] caps;

    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    check_enable = 1'b1;
    repeat (4) @(negedge clk);

    lite_read(ADDR_CAPS, caps);
    samples = int'(caps[3:0]);
    if (caps[31:8] != '0 || caps[7:4] != 4'd4 || samples < 3 || samples > 5)
      fail($sformatf("CAPS reads %08h", caps));
    period_cycles = 3 * ((25 + samples - 1) / samples + 7);
    $display("[%0d] reset done, SAMPLES %0d, period %0d cycles", cycle, samples, period_cycles);
  endtask

  // Largest fabric return latency that the specification allows
  function automatic int latency_limit();
    return (width - 10) * period_cycles;
  endfunction

  // Give a frame room in the watchdog
  task automatic set_watchdog(input int scale);
    watchdog_limit = cycle + longint'(scale) * (6 * (width * height / 4) * period_cycles + 6 * fabric_latency + 20000);
  endtask

  // Program the case
  task automatic program_case();
    lite_write(ADDR_SIZE, case_regs[0]);
    lite_write(ADDR_RANGE, case_regs[1]);
    lite_write(ADDR_SEED, case_regs[2]);
    for (int i = 0; i < 4; i++)
      lite_write(ADDR_WEIGHT0 + 12'(4 * i), case_regs[3 + i]);
    lite_write(ADDR_CTRL, 32'h2);
  endtask

  // Program the case and write START
  task automatic start_frame();
    program_case();
    request_arm();
    frame_expected = 1'b1;
    frame_start_cycle = cycle;
    lite_write(ADDR_CTRL, 32'h3);
    $display("[%0d] frame started, fabric latency %0d cycles", cycle, fabric_latency);
  endtask

  // Wait for irq and check the end of the frame
  task automatic finish_frame();
    logic [31:0] status;

    while (!irq)
      lite_slot();
    if (!frame_complete)
      fail($sformatf("irq rose in pass %0d before the last winner", sink_pass));
    frame_expected = 1'b0;
    expect_status(32'h7F, 32'h52, "frame end", status);
    expect_status(32'h7F, 32'h50, "STATUS read again", status);
    repeat (2) lite_slot();
    if (irq)
      fail("irq stays high after DONE was read");
    if (image_beat[0] != 6 * image_beats_per_pass || image_beat[1] != 6 * image_beats_per_pass || passes_taken() != 6)
      fail("the frame ended with input beats left over");
    $display("[%0d] frame done in %0d cycles", cycle, frame_end_cycle - frame_start_cycle);
  endtask

  task automatic run_frame(input string name, input int latency, input int scale);
    load_case(name);
    fabric_latency = latency;
    set_watchdog(scale);
    start_frame();
    finish_frame();
  endtask

  // Wait for a point in the frame
  task automatic wait_for_winners(input int pass, input int count);
    while (sink_pass < pass || sink_pass == pass && sink_count < count)
      @(negedge clk);
  endtask

  // Sustained workload for throughput and power
  task automatic test_workload();
    power_on();
    load_case("workload");
    run_frame("workload", latency_limit() / 8, 2);
    $display("FIGURE samples_per_cycle %0d", samples);
    // Issue length of one candidate, which no port can time
    $display("FIGURE cycles_per_candidate %0d", (25 + samples - 1) / samples);
    $display("FIGURE cycles_per_pixel %0d", max_gap);
    $display("FIGURE cycles %0d", frame_end_cycle - frame_start_cycle);
  endtask

  // Clocks running between frames
  task automatic test_idle();
    logic [31:0] status;

    power_on();
    run_frame("smallest", 64, 2);
    feed_enable = 1'b0;
    repeat (64) @(negedge clk);

    quiet_check = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (4000) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    quiet_check = 1'b0;

    expect_status(32'hFFFF_FFFF, 32'h50, "after idle", status);
    expect_register(ADDR_SIZE, case_regs[0], "after idle");
    expect_register(ADDR_SEED, case_regs[2], "after idle");
  endtask

  function automatic bit inside_pass(input int side);
    int beat;

    beat = image_beat[side] % image_beats_per_pass;
    return beat >= width / 8 && beat < image_beats_per_pass - width / 8;
  endfunction

  // Wait for a cycle in which every source offers a beat from inside a pass
  task automatic wait_for_held_beats();
    while (!(image_valid[0] && image_valid[1] && inside_pass(0) && inside_pass(1) && plane_valid && !plane_junk)) begin
      @(negedge clk);
      if (sink_pass > 4)
        fail("no cycle found in which every source offered a beat from inside a pass");
    end
  endtask

  // Core reset alone in the middle of a pass
  task automatic test_core_reset();
    logic [31:0] status;
    longint reset_cycle;

    power_on();
    load_case("smallest");
    fabric_latency = 100;
    set_watchdog(3);
    start_frame();
    wait_for_winners(2, width * height / 2);
    wait_for_held_beats();
    $display("[%0d] asserting rst_n in pass %0d, left source on row %0d of pass %0d", cycle, sink_pass,
             image_beat[0] % image_beats_per_pass / (width / 8), image_beat[0] / image_beats_per_pass);
    rst_n = 1'b0;
    reset_cycle = cycle;

    // Abandon the frame in the fabric, while the sources keep the beats they hold
    repeat (3) @(negedge clk);
    frame_expected = 1'b0;
    request_restart();
    if (!image_valid[0] || !image_valid[1] || !plane_stale)
      fail("a source held no beat into the core reset");
    expect_status(32'h0F, 32'h08, "during core reset", status);
    expect_register(ADDR_SIZE, case_regs[0], "during core reset");
    while (cycle - reset_cycle < RESET_CYCLES)
      @(negedge clk);

    // Read STATUS on the first lite_clk edge after the release
    rst_n = 1'b1;
    $display("[%0d] released rst_n after %0d cycles", cycle, cycle - reset_cycle);
    lite_read(ADDR_STATUS, status, 1'b1);
    if (status[BUSY] || status[DONE])
      fail($sformatf("STATUS reads %08h right after the core reset", status));
    repeat (32) @(negedge clk);
    expect_status(32'h0F, 32'h00, "after core reset", status);
    if (stale_taken != 0 || fabric_row_beat != 0 || fabric_up_beat != 0)
      fail("a stream beat was taken after the core reset without a start");

    set_watchdog(3);
    lite_write(ADDR_CTRL, 32'h2);
    frame_expected = 1'b1;
    frame_start_cycle = cycle;
    lite_write(ADDR_CTRL, 32'h3);
    finish_frame();
    $display("[%0d] %0d beats of the aborted frame were dropped", cycle, stale_taken);

    // Held first beats, with no frame running and with START just before the reset, where the
    // fabric also sends more beats of the aborted frame
    held_first_beats(1'b0);
    held_first_beats(1'b1);
  endtask

  // Core reset while every source holds the first beat of a frame that never began
  task automatic held_first_beats(input bit start_early);
    longint reset_cycle;

    load_case("smallest");
    fabric_latency = 100;
    set_watchdog(3);
    program_case();
    stale_taken = 0;
    request_held_beats();
    repeat (10) @(negedge clk);

    // Assert rst_n, in the second case a few cycles after START
    if (start_early) begin
      frame_expected = 1'b1;
      write_accept_cycle = 0;
      fork
        lite_write(ADDR_CTRL, 32'h3);
        begin
          while (write_accept_cycle == 0)
            @(negedge clk);
          while (cycle < write_accept_cycle + START_TO_RESET)
            @(negedge clk);
          rst_n = 1'b0;
          reset_cycle = cycle;
        end
      join
      $display("[%0d] asserted rst_n %0d cycles after START, with every first beat still held", reset_cycle,
               reset_cycle - write_accept_cycle);
    end else begin
      rst_n = 1'b0;
      reset_cycle = cycle;
      $display("[%0d] asserted rst_n with every first beat held while no frame runs", reset_cycle);
    end

    // Keep the held beats and send the new frame behind them
    while (cycle - reset_cycle < 3)
      @(negedge clk);
    frame_expected = 1'b0;
    if (!image_valid[0] || !image_valid[1] || !plane_valid || image_beat[0] != 0 || image_beat[1] != 0)
      fail("a first beat moved before the core reset");
    request_restart();
    if (start_early)
      plane_stale_left = AFTER_HELD_BEATS;
    while (cycle - reset_cycle < RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (stale_taken != 0)
      fail("a held beat moved after the core reset without a start");

    frame_expected = 1'b1;
    frame_start_cycle = cycle;
    lite_write(ADDR_CTRL, 32'h3);
    $display("[%0d] frame started behind the held beats", cycle);
    finish_frame();
    if (stale_taken != 3 + (start_early ? AFTER_HELD_BEATS : 0))
      fail($sformatf("%0d beats of the aborted frame were taken, expected %0d", stale_taken,
                     3 + (start_early ? AFTER_HELD_BEATS : 0)));
    $display("[%0d] %0d beats of the aborted frame were dropped", cycle, stale_taken);
  endtask

  // Register reset alone in the middle of a frame
  task automatic test_reg_reset();
    logic [31:0] status;
    logic [31:0] data;
    longint reset_cycle;

    power_on();
    load_case("smallest");
    fabric_latency = 100;
    set_watchdog(3);
    start_frame();
    wait_for_winners(3, width * height / 2);

    lite_slot();
    $display("[%0d] asserting s_axil_aresetn in pass %0d", cycle, sink_pass);
    s_axil_aresetn = 1'b0;
    reset_cycle = cycle;

    // Offer a read and a write during the reset, which the slave must not take
    s_axil_araddr = ADDR_SEED;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = ADDR_SEED;
    s_axil_wdata = 32'hDEAD_BEEF;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (4) @(negedge clk);

    // Release and read on the same lite_clk edge
    s_axil_aresetn = 1'b1;
    lite_read(ADDR_SIZE, data, 1'b1);
    if (data !== RESET_SIZE)
      fail($sformatf("SIZE reads %08h on the first access after the register reset", data));
    expect_register(ADDR_CTRL, 32'h0, "after register reset");
    expect_register(ADDR_RANGE, RESET_RANGE, "after register reset");
    expect_register(ADDR_SEED, RESET_SEED, "after register reset");
    for (int i = 0; i < 4; i++)
      expect_register(ADDR_WEIGHT0 + 12'(4 * i), weight_reset(i), "after register reset");
    expect_status(32'h0F, 32'h01, "frame running after register reset", status);

    while (!frame_complete)
      @(negedge clk);
    repeat (200) @(negedge clk);
    if (irq)
      fail("irq rose for a frame whose registers were reset");
    frame_expected = 1'b0;
    expect_status(32'h0F, 32'h00, "frame end after register reset", status);
    $display("[%0d] frame finished on its shadow copy, DONE not reported", cycle);
  endtask

  // Random stimulus on every input, then quiet inputs again
  task automatic scramble_inputs(input int cycles);
    lite_random = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      test_mode = chance(4);
      scan_en = test_mode;
      scan_in = 20'($urandom);
      rst_n = !chance(4);
      s_axil_aresetn = !chance(4);
      s_axil_awaddr = 12'($urandom);
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
      s_axil_araddr = 12'($urandom);
      s_axil_bready = 1'($urandom);
      s_axil_rready = 1'($urandom);
    end
    @(negedge clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    lite_random = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Legal register traffic at random, sometimes with a started frame
  task automatic random_traffic(input int count);
    logic [31:0] data;
    logic [11:0] address;

    for (int i = 0; i < count; i++) begin
      address = 12'(4 * ($urandom % 12));
      if (chance(2)) begin
        if (address == ADDR_CTRL && !chance(3))
          lite_write(ADDR_SIZE, case_regs[0], 4'hF, 1'b0, 1'b1);
        lite_write(address, $urandom, 4'($urandom), 1'b0, 1'b1);
      end else begin
        lite_read(address, data, 1'b0, 1'b1);
      end
    end

    // Leave a frame running on random data most of the time
    if (!chance(4)) begin
      lite_write(ADDR_SIZE, case_regs[0], 4'hF, 1'b0, 1'b1);
      lite_write(ADDR_CTRL, 32'($urandom) | 32'h1, 4'hF, 1'b0, 1'b1);
    end
  endtask

  // Minimum-length resets from a random state
  task automatic test_min_resets();
    logic [31:0] status;
    logic [31:0] data;
    int kind;
    int phase;
    bit core;
    bit registers;
    longint reset_cycle;
    string kind_name;

    power_on();
    load_case("smallest");
    for (int trial = 0; trial < 6; trial++) begin
      kind = trial / 2;
      phase = trial % 2;
      core = kind != 1;
      registers = kind != 0;

      random_mode = 1'b1;
      frame_expected = 1'b0;
      random_taken = 0;
      scramble_inputs(8 + $urandom % 56);
      random_traffic(4 + $urandom % 8);
      repeat (32 + $urandom % 224) @(negedge clk);

      // Clear the flags that the random traffic set
      lite_read(ADDR_STATUS, data);
      repeat (16) lite_slot();
      lite_read(ADDR_STATUS, data);

      // Put the reset edge in either clk cycle of a STATUS read
      kind_name = kind == 0 ? "core" : kind == 1 ? "register" : "both";
      $display("[%0d] trial %0d: %0d random stream beats taken, %s reset in clk cycle %0d of a lite_clk period",
               cycle, trial, random_taken, kind_name, phase);
      fork
        lite_read(ADDR_STATUS, data);
        begin
          lite_slot();
          if (phase == 1)
            @(negedge clk);
          if (core)
            rst_n = 1'b0;
          if (registers)
            s_axil_aresetn = 1'b0;
          reset_cycle = cycle;
          repeat (2) @(negedge clk);
          if (core) begin
            random_mode = 1'b0;
            arm_request = 1'b1;
          end
          repeat (RESET_CYCLES - 2) @(negedge clk);
        end
      join
      if (cycle != reset_cycle + RESET_CYCLES)
        fail("the STATUS read was still open when the reset should end");
      if (!registers && lite_aborted)
        fail("the STATUS read was lost in a core reset alone");

      // Release after exactly the minimum and access on the first edge after it
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      lite_read(ADDR_STATUS, status, 1'b1);
      if (status[DONE])
        fail($sformatf("STATUS reads %08h right after the reset", status));
      repeat (32) @(negedge clk);

      if (core) begin
        expect_status(32'h0B, 32'h00, "after core reset", status);
        if (image_beat[0] != 0 || image_beat[1] != 0 || fabric_pass != 0 || fabric_row_beat != 0)
          fail("a stream beat was taken after the core reset without a start");
      end
      if (registers) begin
        expect_status(32'h06, 32'h00, "after register reset", status);
        expect_register(ADDR_CTRL, 32'h0, "after register reset");
        expect_register(ADDR_SIZE, RESET_SIZE, "after register reset");
        expect_register(ADDR_RANGE, RESET_RANGE, "after register reset");
        expect_register(ADDR_SEED, RESET_SEED, "after register reset");
        for (int i = 0; i < 4; i++)
          expect_register(ADDR_WEIGHT0 + 12'(4 * i), weight_reset(i), "after register reset");
      end
    end

    random_mode = 1'b0;
    run_frame("smallest", 100, 3);
  endtask

  // Start a frame with the plane input held back, so no row is released
  task automatic held_plane_input(input string name, input int cycles);
    int row_beats;
    string stream;

    load_case(name);
    fabric_latency = 200;
    set_watchdog(2);
    plane_hold = 1'b1;
    start_frame();
    repeat (cycles) @(negedge clk);

    // Expect exactly the 16 rows that the line buffers hold
    row_beats = width / 8;
    for (int side = 0; side < 2; side++) begin
      stream = side == 0 ? "s_left" : "s_right";
      $display("[%0d] %s took %0d beats (%0d rows and %0d beats) with the plane input held back", cycle, stream,
               image_beat[side], image_beat[side] / row_beats, image_beat[side] % row_beats);
      if (image_beat[side] != 16 * row_beats)
        fail($sformatf("%s took %0d beats with the plane input held back, where the 16 rows of the line buffer are %0d",
                       stream, image_beat[side], 16 * row_beats));
    end
    plane_hold = 1'b0;
    finish_frame();
  endtask

  // Stalls on every stream
  task automatic test_backpressure();
    power_on();
    load_case("borders");
    backpressure = 1'b1;
    run_frame("borders", latency_limit(), 8);
    backpressure = 1'b0;
    $display("[%0d] %0d plane beats for TDEST 5 to 7 were dropped", cycle, junk_taken);
    if (junk_taken == 0)
      fail("no beat for TDEST 5 to 7 was offered");

    // Fill the line buffers at 64 pixels a row with the plane input held back
    held_plane_input("workload", 3000);
  endtask

  // Slow plane writes, with the fabric reading each beat as early as its writes allow
  task automatic test_fabric_ahead();
    power_on();
    load_case("borders");
    read_ahead = 1'b1;
    write_spread = latency_limit() / 2;
    run_frame("borders", latency_limit() / 2, 3);
    $display("[%0d] the fabric read up to %0d beats ahead of the plane input", cycle, ahead_peak);
    read_ahead = 1'b0;
    write_spread = 0;
  endtask

  function automatic logic [31:0] writable(input logic [11:0] address);
    case (address)
      ADDR_SIZE: return MASK_SIZE;
      ADDR_RANGE: return MASK_RANGE;
      ADDR_SEED: return 32'hFFFF_FFFF;
      default: return MASK_WEIGHT;
    endcase
  endfunction

  // Every transfer of the master got exactly one response
  task automatic check_responses(input string what);
    repeat (4) lite_slot();
    if (write_responses != writes_done || read_responses != reads_done)
      fail($sformatf("%s: the master made %0d writes and %0d reads but took %0d and %0d responses",
                     what, writes_done, reads_done, write_responses, read_responses));
  endtask

  // AXI-Lite master on its own 450 MHz clock, with lite_clk_en raised by the clock rule
  task automatic test_lite_phase();
    logic [31:0] written [9];
    logic [31:0] data;
    logic [11:0] address;
    bit random_ready;

    master_phase = int'($urandom % 2);
    master_mode = 1'b1;
    $display("[%0d] master clock rises at clk edges of parity %0d", cycle, master_phase);
    power_on();

    // Write distinct values and read them back, the later rounds with random ready
    for (int round = 0; round < 3; round++) begin
      random_ready = round > 0;
      for (int i = 2; i < 9; i++) begin
        address = 12'(4 * i);
        written[i] = $urandom & writable(address);
        lite_write(address, written[i], 4'hF, round == 2, random_ready);
      end
      for (int i = 2; i < 9; i++) begin
        lite_read(12'(4 * i), data, round == 2, random_ready);
        if (data !== written[i])
          fail($sformatf("register %03h reads %08h, written %08h", 4 * i, data, written[i]));
      end
      check_responses($sformatf("round %0d", round));
    end

    // Write and read in the same master cycle
    fork
      lite_write(ADDR_SEED, 32'h600D_F00D);
      lite_read(ADDR_RANGE, data);
    join
    if (data !== written[3])
      fail($sformatf("RANGE reads %08h during a SEED write", data));
    expect_register(ADDR_SEED, 32'h600D_F00D, "after a write beside a read");
    check_responses("simultaneous write and read");
    $display("[%0d] %0d writes and %0d reads answered once each", cycle, writes_done, reads_done);

    // Run a frame under the master's clock
    run_frame("smallest", 100, 2);
    check_responses("frame");
    $display("[%0d] AXI-Lite outputs changed on %0d master clock edges and on no other edge", cycle, lite_changes);
  endtask

  // Refused sizes
  task automatic refuse_size(input logic [31:0] size);
    logic [31:0] status;
    int waited;

    lite_write(ADDR_SIZE, size);
    lite_write(ADDR_CTRL, 32'h3);
    waited = 0;
    while (!irq) begin
      lite_slot();
      waited = waited + 1;
      if (waited > 64)
        fail($sformatf("no irq for SIZE %08h", size));
    end
    expect_status(32'h0F, 32'h04, $sformatf("start with SIZE %08h", size), status);
    expect_status(32'h0F, 32'h00, "STATUS read again", status);
    repeat (2) lite_slot();
    if (irq)
      fail("irq stays high after SIZE_ERROR was read");
    repeat (32) @(negedge clk);
    if (image_beat[0] != 0 || image_beat[1] != 0 || fabric_pass != 0 || fabric_row_beat != 0)
      fail($sformatf("a stream beat was taken after a start with SIZE %08h", size));
    $display("[%0d] SIZE %08h refused", cycle, size);
  endtask

  task automatic test_smallest();
    logic [31:0] refused [6];

    power_on();
    load_case("smallest");
    request_arm();
    refused[0] = 32'h0008_0010;
    refused[1] = 32'h0004_0020;
    refused[2] = 32'h0008_0028;
    refused[3] = 32'h000A_0020;
    refused[4] = 32'h0008_0410;
    refused[5] = 32'h0304_0020;
    for (int i = 0; i < 6; i++)
      refuse_size(refused[i]);
    run_frame("smallest", 100, 2);

    // Run the same frame again straight away
    set_watchdog(2);
    start_frame();
    finish_frame();
  endtask

  // One register's writable bits, byte strobes included
  task automatic check_writable(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] safe;
    logic [31:0] pattern;
    logic [31:0] value;

    // Keep START clear so that no frame starts
    safe = address == ADDR_CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
    pattern = 32'hA5C3_96E6 & safe;

    lite_write(address, safe);
    expect_register(address, mask & safe, "all ones written");
    lite_write(address, 32'h0);
    expect_register(address, 32'h0, "zero written");
    value = 32'h0;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      lite_write(address, pattern, 4'(1 << byte_index));
      value[8 * byte_index +: 8] = pattern[8 * byte_index +: 8];
      expect_register(address, value & mask, $sformatf("byte %0d written alone", byte_index));
    end
  endtask

  // STATUS flag seen by exactly one read in a run of reads
  task automatic check_flag_once(input int bit_number, input int reads, input string what);
    logic [31:0] data;
    int hits;

    hits = 0;
    for (int i = 0; i < reads; i++) begin
      lite_read(ADDR_STATUS, data);
      if (data[bit_number])
        hits = hits + 1;
      if (hits == 1 && i < reads - 1 && !data[bit_number])
        break;
    end
    if (hits != 1)
      fail($sformatf("%s: the flag was read as set %0d times", what, hits));
  endtask

  task automatic test_regmap();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] old_seed;
    int polls;
    int done_reads;
    longint reset_cycle;

    power_on();

    // Reset values
    expect_register(ADDR_CTRL, 32'h0, "reset value");
    expect_register(ADDR_STATUS, 32'h0, "reset value");
    expect_register(ADDR_SIZE, RESET_SIZE, "reset value");
    expect_register(ADDR_RANGE, RESET_RANGE, "reset value");
    expect_register(ADDR_SEED, RESET_SEED, "reset value");
    for (int i = 0; i < 4; i++)
      expect_register(ADDR_WEIGHT0 + 12'(4 * i), weight_reset(i), "reset value");
    lite_read(ADDR_CAPS, data);

    // Writable bits and strobes
    check_writable(ADDR_CTRL, MASK_CTRL);
    check_writable(ADDR_SIZE, MASK_SIZE);
    check_writable(ADDR_RANGE, MASK_RANGE);
    check_writable(ADDR_SEED, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++)
      check_writable(ADDR_WEIGHT0 + 12'(4 * i), MASK_WEIGHT);
    lite_write(ADDR_CTRL, 32'h0);
    $display("[%0d] writable bits and strobes checked", cycle);

    // Read-only registers and unmapped addresses
    lite_write(ADDR_SEED, 32'h1234_5678);
    lite_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS written");
    lite_write(ADDR_CAPS, 32'h0);
    expect_register(ADDR_CAPS, data, "CAPS written");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h028 : i == 1 ? 12'h02C : i == 2 ? 12'h100 : 12'hFFC;
      lite_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unmapped address");
    end
    expect_register(ADDR_SEED, 32'h1234_5678, "after unmapped writes");
    expect_register(ADDR_CTRL, 32'h0, "after unmapped writes");
    expect_register(ADDR_SEED | 12'h3, 32'h1234_5678, "address bits 1:0 set");
    lite_write(ADDR_SEED | 12'h2, 32'h0BAD_CAFE);
    expect_register(ADDR_SEED, 32'h0BAD_CAFE, "written with address bits 1:0 set");
    $display("[%0d] read-only and unmapped addresses checked", cycle);

    // Simultaneous read and write of one register
    old_seed = 32'h0BAD_CAFE;
    fork
      lite_write(ADDR_SEED, 32'h5EED_0002);
      lite_read(ADDR_SEED, data);
    join
    if (data !== old_seed && data !== 32'h5EED_0002)
      fail($sformatf("SEED read during its write returns %08h", data));
    expect_register(ADDR_SEED, 32'h5EED_0002, "after simultaneous access");

    // Stall the read data with ARADDR already on another register
    stalled_read(ADDR_SEED, ADDR_CAPS, 6, data);
    if (data !== 32'h5EED_0002)
      fail($sformatf("SEED reads %08h after a stalled read, expected 5eed0002", data));
    stalled_read(ADDR_CAPS, ADDR_SEED, 3, data);
    if (data !== {24'd0, 4'd4, 4'(samples)})
      fail($sformatf("CAPS reads %08h after a stalled read", data));
    $display("[%0d] read data held while RREADY was low", cycle);

    // Refused start with a simultaneous STATUS read
    lite_write(ADDR_SIZE, 32'h0008_0010);
    fork
      lite_write(ADDR_CTRL, 32'h3);
      lite_read(ADDR_STATUS, data);
    join
    if (read_accept_cycle <= write_accept_cycle && data[SIZE_ERROR])
      fail($sformatf("STATUS read with the CTRL write returns %08h, not the state before it", data));
    if (!data[SIZE_ERROR])
      check_flag_once(SIZE_ERROR, 8, "SIZE_ERROR after a refused start");
    else
      expect_status(32'h04, 32'h00, "SIZE_ERROR read again", status);

    // STATUS reads at every offset from a refused start
    for (int offset = 0; offset < 8; offset++) begin
      lite_write(ADDR_CTRL, 32'h1);
      repeat (offset) lite_slot();
      check_flag_once(SIZE_ERROR, 8, $sformatf("SIZE_ERROR read %0d edges after the start", offset));
    end
    if (irq)
      fail("irq is high with IRQ_EN clear");
    $display("[%0d] simultaneous accesses and flag timing checked", cycle);

    // Start while the core is in reset
    load_case("smallest");
    lite_write(ADDR_SIZE, case_regs[0]);
    request_arm();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    lite_write(ADDR_CTRL, 32'h1);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (32) @(negedge clk);
    expect_status(32'h0F, 32'h00, "start during core reset", status);
    if (image_beat[0] != 0 || fabric_row_beat != 0)
      fail("a start during the core reset was taken");

    // Reset the sources one cycle after the core, so they drop the beats held since the last reset
    fabric_latency = 100;
    set_watchdog(3);
    program_case();
    rst_n = 1'b0;
    reset_cycle = cycle;
    @(negedge clk);
    request_source_reset();
    while (cycle - reset_cycle < RESET_CYCLES)
      @(negedge clk);

    // Offer START and the first beats in the first cycles after a minimum-length core reset
    frame_expected = 1'b1;
    rst_n = 1'b1;
    feed_enable = 1'b1;
    frame_start_cycle = cycle;
    lite_write(ADDR_CTRL, 32'h3, 4'hF, 1'b1);
    $display("[%0d] START accepted %0d cycles after the core reset ended", cycle, write_accept_cycle - frame_start_cycle);
    lite_read(ADDR_STATUS, status);
    if (!status[BUSY] || status[CORE_RESET] || status[SIZE_ERROR])
      fail($sformatf("STATUS reads %08h after a START right behind the core reset", status));

    // Write registers and START again during the frame
    wait_for_winners(1, width * height / 2);
    lite_write(ADDR_SIZE, 32'h0);
    lite_write(ADDR_SEED, 32'hFFFF_FFFF);
    lite_write(ADDR_RANGE, 32'h0001_00FF);
    lite_write(ADDR_WEIGHT0, 32'h0);
    lite_write(ADDR_CTRL, 32'h3);
    expect_register(ADDR_SIZE, 32'h0, "SIZE written during a frame");
    expect_register(ADDR_RANGE, 32'h0001_00FF, "RANGE written during a frame");
    expect_register(ADDR_WEIGHT0, 32'h0, "WEIGHT0 written during a frame");
    lite_read(ADDR_STATUS, status);
    if (!status[BUSY] || status[SIZE_ERROR] || status[DONE] || int'(status[6:4]) != sink_pass)
      fail($sformatf("STATUS reads %08h in the middle of pass %0d", status, sink_pass));

    // Poll STATUS back to back while the frame ends
    wait_for_winners(5, width * height - 16);
    polls = 0;
    done_reads = 0;
    while (done_reads == 0 || polls < 4) begin
      lite_read(ADDR_STATUS, status);
      if (status[DONE]) begin
        if (!frame_complete)
          fail("DONE is set before the last winner");
        done_reads = done_reads + 1;
      end
      if (done_reads > 0)
        polls = polls + 1;
      if (cycle > watchdog_limit)
        fail("DONE never read as set");
    end
    if (done_reads != 1)
      fail($sformatf("DONE was read as set %0d times", done_reads));
    repeat (2) lite_slot();
    if (irq)
      fail("irq stays high after DONE was read");
    frame_expected = 1'b0;
    expect_status(32'h7F, 32'h50, "after the frame", status);
    $display("[%0d] frame with a second start and register writes done", cycle);
  endtask

  // Run selection
  initial begin
    for (int side = 0; side < 2; side++) begin
      image_data[side] = '0;
      image_valid[side] = 1'b0;
      image_last[side] = 1'b0;
      image_user[side] = 1'b0;
      image_beat[side] = 0;
      image_fire[side] = 1'b0;
      image_pause[side] = 0;
      image_stale[side] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      next_row[lane] = 0;
      next_col[lane] = 0;
      last_winner[lane] = 0;
      lane_started[lane] = 1'b0;
    end
    for (int i = 0; i < 9; i++)
      case_regs[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("[%0d] test %s, seed %0d, clk period %0.3f ns", cycle, test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "lite_phase": test_lite_phase();
      "fabric_ahead": test_fabric_ahead();
      "reg_reset": test_reg_reset();
      "min_resets": test_min_resets();
      "backpressure": test_backpressure();
      "regmap": test_regmap();
      "smallest": test_smallest();
      "slant": begin
        power_on();
        run_frame("slant", 200, 2);

        // Run a long frame whose last row number needs bit 7
        run_frame("long", 200, 2);
      end
      "borders": begin
        power_on();
        run_frame("borders", 200, 2);

        // Run a tall frame whose lane rows pass 32 and 64
        run_frame("tall", 200, 2);

        // Run a frame wider than the plane-row lag of 256 columns
        run_frame("wide", 200, 2);
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
