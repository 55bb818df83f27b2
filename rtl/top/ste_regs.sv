// Register file and AXI4-Lite slave

module ste_regs (
  input  logic        clk,
  input  logic        s_axil_aresetn,

  input  logic [11:0] s_axil_awaddr,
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
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic [2:0]  core_pass,

  output logic        start_request,
  output logic [10:0] width,
  output logic [9:0]  height,
  output logic [7:0]  dmax,
  output logic [9:0]  tau,
  output logic [31:0] seed,
  output logic [79:0] weights
);

  // Word offsets
  localparam logic [9:0] REG_CTRL    = 10'd0;
  localparam logic [9:0] REG_STATUS  = 10'd1;
  localparam logic [9:0] REG_SIZE    = 10'd2;
  localparam logic [9:0] REG_RANGE   = 10'd3;
  localparam logic [9:0] REG_SEED    = 10'd4;
  localparam logic [9:0] REG_WEIGHT0 = 10'd5;
  localparam logic [9:0] REG_WEIGHT1 = 10'd6;
  localparam logic [9:0] REG_WEIGHT2 = 10'd7;
  localparam logic [9:0] REG_WEIGHT3 = 10'd8;
  localparam logic [9:0] REG_CAPS    = 10'd9;

  localparam logic [3:0] CAPS_SAMPLES = 4'(ste_pkg::SAMPLES);
  localparam logic [3:0] CAPS_LANES   = 4'(ste_pkg::LANES);

  logic       reset;
  logic       write_ready;
  logic       write_fire;
  logic       read_ready;
  logic       read_fire;
  logic [9:0] write_word;
  logic [9:0] read_word;

  logic       irq_enable;
  logic       done;
  logic       size_error;
  logic       frame_owned;

  logic        start_write;
  logic        size_valid;
  logic        status_read;
  logic        done_set;
  logic        size_error_set;
  logic [31:0] size_value;
  logic [31:0] range_value;
  logic [31:0] status_value;
  logic [31:0] write_merged;
  logic [31:0] read_value;

  // Place four 5-bit weights on byte lanes
  function automatic logic [31:0] weight_value(input int n);
    weight_value = 32'd0;
    for (int i = 0; i < 4; i++) begin
      weight_value[8*i +: 5] = weights[5*(4*n+i) +: 5];
    end
  endfunction

  assign reset = !s_axil_aresetn;
  assign write_word = s_axil_awaddr[11:2];
  assign read_word = s_axil_araddr[11:2];

  // Write channel
  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & !write_ready & !s_axil_bvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  // Read channel
  assign read_fire = read_ready & s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & !read_ready & !s_axil_rvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp = 2'b00;

  // Register values as read
  assign size_value = {6'd0, height, 5'd0, width};
  assign range_value = {6'd0, tau, 8'd0, dmax};
  assign status_value = {25'd0, core_pass, core_in_reset, size_error, done, core_busy};

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      REG_CTRL:    read_value = {30'd0, irq_enable, 1'b0};
      REG_STATUS:  read_value = status_value;
      REG_SIZE:    read_value = size_value;
      REG_RANGE:   read_value = range_value;
      REG_SEED:    read_value = seed;
      REG_WEIGHT0: read_value = weight_value(0);
      REG_WEIGHT1: read_value = weight_value(1);
      REG_WEIGHT2: read_value = weight_value(2);
      REG_WEIGHT3: read_value = weight_value(3);
      REG_CAPS:    read_value = {24'd0, CAPS_LANES, CAPS_SAMPLES};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rdata <= 32'd0;
    end else if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

  // Merge write data under the byte strobes
  always_comb begin
    case (write_word)
      REG_SIZE:  write_merged = size_value;
      REG_RANGE: write_merged = range_value;
      REG_SEED:  write_merged = seed;
      default:   write_merged = 32'd0;
    endcase
    for (int b = 0; b < 4; b++) begin
      if (s_axil_wstrb[b]) begin
        write_merged[8*b +: 8] = s_axil_wdata[8*b +: 8];
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= 1'b0;
      width <= 11'd1024;
      height <= 10'd768;
      dmax <= 8'd64;
      tau <= 10'd256;
      seed <= 32'd1;
      for (int e = 0; e < 16; e++) begin
        weights[5*e +: 5] <= 5'(31 - 2*e);
      end
    end else if (write_fire) begin
      if (write_word == REG_CTRL && s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[1];
      end
      if (write_word == REG_SIZE) begin
        width <= write_merged[10:0];
        height <= write_merged[25:16];
      end
      if (write_word == REG_RANGE) begin
        dmax <= write_merged[7:0];
        tau <= write_merged[25:16];
      end
      if (write_word == REG_SEED) begin
        seed <= write_merged;
      end
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 4; i++) begin
          if (write_word == REG_WEIGHT0 + 10'(n) && s_axil_wstrb[i]) begin
            weights[5*(4*n+i) +: 5] <= s_axil_wdata[8*i +: 5];
          end
        end
      end
    end
  end

  // Check the programmed size
  assign size_valid = (width[3:0] == 4'd0) &&
                      (width >= 11'd32) &&
                      (width <= 11'd1024) &&
                      (height[1:0] == 2'd0) &&
                      (height >= 10'd8) &&
                      (height <= 10'd768);

  // Start request towards the core
  assign start_write = write_fire && write_word == REG_CTRL && s_axil_wstrb[0] && s_axil_wdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      start_request <= 1'b0;
      frame_owned <= 1'b0;
    end else begin
      if (core_in_reset || core_busy) begin
        start_request <= 1'b0;
      end else if (start_write && size_valid) begin
        start_request <= 1'b1;
      end
      if (core_in_reset || done_set) begin
        frame_owned <= 1'b0;
      end else if (start_request && core_busy) begin
        frame_owned <= 1'b1;
      end
    end
  end

  // Status flags, cleared by a read that returned them
  assign status_read = read_fire && read_word == REG_STATUS;
  assign done_set = frame_owned && !core_busy && !core_in_reset;
  assign size_error_set = start_write && !size_valid && !core_in_reset && !core_busy && !start_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      size_error <= 1'b0;
    end else begin
      done <= done_set | (done & !status_read);
      size_error <= size_error_set | (size_error & !status_read);
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & (done | size_error);
    end
  end

endmodule
