// Unknown control outputs after reset

`timescale 1ns/1ps

module ste_x_reset_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg lite_clk_en = 1'b0;
  reg s_axil_aresetn = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [19:0] scan_in = 20'd0;

  wire s_left_tready;
  wire s_right_tready;
  wire s_plane_tready;
  wire [63:0] m_plane_tdata;
  wire m_plane_tvalid;
  wire m_plane_tlast;
  wire m_plane_tuser;
  wire [2:0] m_plane_tdest;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [19:0] scan_out;

  integer cycle;
  integer unknown;
  integer reset_cycles;

  ste_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk_en(lite_clk_en),
    .s_left_tdata(64'd0),
    .s_left_tvalid(1'b0),
    .s_left_tready(s_left_tready),
    .s_left_tlast(1'b0),
    .s_left_tuser(1'b0),
    .s_right_tdata(64'd0),
    .s_right_tvalid(1'b0),
    .s_right_tready(s_right_tready),
    .s_right_tlast(1'b0),
    .s_right_tuser(1'b0),
    .s_plane_tdata(64'd0),
    .s_plane_tvalid(1'b0),
    .s_plane_tready(s_plane_tready),
    .s_plane_tlast(1'b0),
    .s_plane_tuser(1'b0),
    .s_plane_tdest(3'd0),
    .m_plane_tdata(m_plane_tdata),
    .m_plane_tvalid(m_plane_tvalid),
    .m_plane_tready(1'b1),
    .m_plane_tlast(m_plane_tlast),
    .m_plane_tuser(m_plane_tuser),
    .m_plane_tdest(m_plane_tdest),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(12'd0),
    .s_axil_awprot(3'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arprot(3'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run clk at 900 MHz and lite_clk_en every other cycle
  always #0.5555 clk = ~clk;

  always @(posedge clk) begin
    lite_clk_en <= ~lite_clk_en;
  end

  // Hold both resets for their minimum length, then watch the outputs
  initial begin
    reset_cycles = 16;
    if ($test$plusargs("no_reset")) begin
      reset_cycles = 0;
    end
    unknown = 0;
    $display("x_after_reset: holding both resets for %0d clk cycles", reset_cycles);
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      s_axil_aresetn = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
    end else begin
      repeat (16) @(posedge clk);
    end
    for (cycle = 0; cycle < 256; cycle = cycle + 1) begin
      @(negedge clk);

      // Reduce with XOR and compare with x, because $isunknown misreads
      // these gate-level nets in Icarus 13.
      if (^{s_left_tready, s_right_tready, s_plane_tready, m_plane_tvalid, m_plane_tlast,
                      m_plane_tuser, m_plane_tdest, s_axil_awready, s_axil_wready, s_axil_bresp,
                      s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid, irq} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 4) begin
          $display("x_after_reset: cycle %0d after reset: tready %b %b %b, m_plane valid %b last %b user %b dest %b",
                   cycle, s_left_tready, s_right_tready, s_plane_tready, m_plane_tvalid, m_plane_tlast,
                   m_plane_tuser, m_plane_tdest);
          $display("x_after_reset: cycle %0d after reset: awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b irq %b",
                   cycle, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                   s_axil_rresp, s_axil_rvalid, irq);
        end
      end
    end
    if (unknown > 0) begin
      $display("x_after_reset: FAIL, control outputs unknown in %0d of 256 cycles", unknown);
    end else begin
      $display("x_after_reset: PASS, no control output unknown in 256 cycles after reset");
    end
    $finish;
  end

endmodule
