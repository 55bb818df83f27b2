// Scan shift through every chain

`timescale 1ns/1ps

module ste_scan_shift_tb #(
  parameter bit TOP = 1'b0
);

  localparam int CHAINS = TOP ? 20 : 4;
  localparam int FLUSH = 32;
  localparam int DEPTH = 8192;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [0:DEPTH-1];
  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer first_known [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];

  string level;
  string table_file;
  string polarity;
  integer margin;
  integer seed;
  integer longest;
  integer total;
  integer file;
  integer fields;
  integer index;
  integer stages;
  integer invert;
  integer failed;
  integer chain;
  integer cycle;
  integer random;
  logic expected;

  // Design under test
  generate
    if (TOP) begin : g_top
      ste_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .lite_clk_en    (1'b0),
        .s_left_tdata   (64'd0),
        .s_left_tvalid  (1'b0),
        .s_left_tready  (),
        .s_left_tlast   (1'b0),
        .s_left_tuser   (1'b0),
        .s_right_tdata  (64'd0),
        .s_right_tvalid (1'b0),
        .s_right_tready (),
        .s_right_tlast  (1'b0),
        .s_right_tuser  (1'b0),
        .s_plane_tdata  (64'd0),
        .s_plane_tvalid (1'b0),
        .s_plane_tready (),
        .s_plane_tlast  (1'b0),
        .s_plane_tuser  (1'b0),
        .s_plane_tdest  (3'd0),
        .m_plane_tdata  (),
        .m_plane_tvalid (),
        .m_plane_tready (1'b1),
        .m_plane_tlast  (),
        .m_plane_tuser  (),
        .m_plane_tdest  (),
        .s_axil_aresetn (1'b1),
        .s_axil_awaddr  (12'd0),
        .s_axil_awprot  (3'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (12'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b1),
        .irq            (),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );
    end else begin : g_lane
      ste_lane dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .cfg_valid      (1'b0),
        .cfg_lane       (2'd0),
        .cfg_width      (11'd0),
        .cfg_height     (10'd0),
        .cfg_dmax       (8'd0),
        .cfg_tau        (10'd0),
        .cfg_weights    (80'd0),
        .cfg_seed       (32'd0),
        .cfg_view       (1'b0),
        .cfg_reverse    (1'b0),
        .cfg_first      (1'b0),
        .cfg_idle       (),
        .fill_valid     (1'b0),
        .fill_data      (128'd0),
        .fill_credit    (),
        .ref_valid      (1'b0),
        .ref_data       (40'd0),
        .ref_credit     (),
        .prow_valid     (1'b0),
        .prow_data      (64'd0),
        .prow_credit    (),
        .res_valid      (),
        .res_data       (),
        .res_col        (),
        .res_row        (),
        .res_last       (),
        .res_credit     (1'b0),
        .nbr_in_valid   (1'b0),
        .nbr_in_data    (32'd0),
        .nbr_in_credit  (),
        .nbr_out_valid  (),
        .nbr_out_data   (),
        .nbr_out_credit (1'b0)
      );
    end
  endgenerate

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  initial begin
    level = TOP ? "ste_top" : "ste_lane";
    failed = 0;
    longest = 0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift: %s FAIL, no chain table given (+chains=FILE)", level);
      $finish;
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 256;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Read the traced chain table
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("scan_shift: %s FAIL, cannot open %s", level, table_file);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", index, stages, invert);
      if (fields == 3 && index >= 0 && index < CHAINS) begin
        length[index] = stages;
        inverting[index] = invert;
        if (stages > longest) begin
          longest = stages;
        end
      end
    end
    $fclose(file);
    total = FLUSH + longest + margin;
    if (total >= DEPTH) begin
      $display("scan_shift: %s FAIL, %0d cycles exceed the bench's %0d", level, total, DEPTH);
      $finish;
    end

    // Fill the pattern, a known flush ahead of random bits
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      random = $random(seed);
      if (cycle < FLUSH) begin
        sent[cycle] = {CHAINS{cycle[2]}};
      end else begin
        sent[cycle] = random[CHAINS-1:0] ^ random[31:32-CHAINS];
      end
    end
    $display("scan_shift: %s shifting %0d cycles, longest chain %0d, test_mode %b scan_en %b",
             level, total, longest, test_mode, scan_en);

    // Shift and compare each output with its input delayed by the chain
    scan_in = sent[0];
    for (cycle = 1; cycle <= total; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          first_known[chain] = cycle;
        end
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ (inverting[chain] != 0);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain] = unknown[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      if (cycle < total) begin
        scan_in = sent[cycle];
      end
      if (cycle % 256 == 0) begin
        $display("scan_shift: %s cycle %0d of %0d", level, cycle, total);
      end
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      polarity = inverting[chain] ? "inverting" : "non-inverting";
      if (length[chain] <= 0) begin
        failed = failed + 1;
        $display("scan_shift: %s chain %0d: broken in the netlist, not shifted, first known bit at cycle %0d",
                 level, chain, first_known[chain]);
      end else begin
        $display("scan_shift: %s chain %0d: %0d stages, %s, %0d mismatches, %0d unknown in %0d bits",
                 level, chain, length[chain], polarity, mismatches[chain], unknown[chain], compared[chain]);
        if (first_known[chain] != length[chain]) begin
          $display("scan_shift: %s chain %0d: first known bit at cycle %0d, expected %0d",
                   level, chain, first_known[chain], length[chain]);
        end
        if (mismatches[chain] > 0 || unknown[chain] > 0 || first_known[chain] != length[chain]) begin
          failed = failed + 1;
        end
      end
    end
    if (failed > 0) begin
      $display("scan_shift: %s FAIL, %0d of %0d chains", level, failed, CHAINS);
    end else begin
      $display("scan_shift: %s PASS, %0d chains", level, CHAINS);
    end
    $finish;
  end

endmodule
