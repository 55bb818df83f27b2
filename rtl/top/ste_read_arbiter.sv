// Line buffer read arbiter

module ste_read_arbiter #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic [3:0]                request,
  input  logic [3:0]                request_sram,
  input  logic [3:0][7:0]           request_address,
  input  logic [3:0][TAG_WIDTH-1:0] request_tag,
  input  logic [1:0]                write_busy,
  output logic [3:0]                grant,

  output logic                      read_valid,
  output logic                      read_sram,
  output logic [7:0]                read_address,

  output logic                      return_valid,
  output logic [1:0]                return_lane,
  output logic                      return_sram,
  output logic [TAG_WIDTH-1:0]      return_tag
);

  logic [1:0]           pointer;
  logic [3:0]           eligible;
  logic [1:0]           chosen;
  logic                 stage_valid;
  logic [1:0]           stage_lane;
  logic                 stage_sram;
  logic [TAG_WIDTH-1:0] stage_tag;

  // Skip requests to an SRAM that is being written
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = request[k] & !write_busy[request_sram[k]];
    end
  end

  // Round robin from the pointer
  always_comb begin
    grant = 4'd0;
    chosen = pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[2'(pointer + 2'(offset))]) begin
        chosen = 2'(pointer + 2'(offset));
      end
    end
    grant[chosen] = eligible[chosen];
  end

  assign read_valid = |eligible;
  assign read_sram = request_sram[chosen];
  assign read_address = request_address[chosen];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 2'd0;
    end else if (read_valid) begin
      pointer <= chosen + 2'd1;
    end
  end

  // Follow each read to the cycle its data leaves the SRAM
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
      return_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= chosen;
    stage_sram <= read_sram;
    stage_tag <= request_tag[chosen];
    return_lane <= stage_lane;
    return_sram <= stage_sram;
    return_tag <= stage_tag;
  end

endmodule
