// Band select

module ste_band_select
  import ste_lane_pkg::*;
#(
  parameter int SAMPLES = ste_pkg::SAMPLES
) (
  input  logic         clk,
  input  logic         reset,

  input  logic [127:0] even_data,
  input  logic [127:0] odd_data,

  input  issue_tag_t   tag_in,
  input  logic [4:0]   offset_low [SAMPLES],
  input  logic [4:0]   offset_high [SAMPLES],
  input  logic         held [SAMPLES],
  input  logic [3:0]   fraction_in [SAMPLES],

  output issue_tag_t   tag_out,
  output logic [7:0]   pixel_low [SAMPLES],
  output logic [7:0]   pixel_high [SAMPLES],
  output logic [3:0]   fraction_out [SAMPLES]
);

  logic [255:0] current;
  logic [255:0] previous;
  logic         use_previous [SAMPLES];

  // Join the even and odd words
  assign current = {odd_data, even_data};

  // Hold the previous read
  if (SAMPLES < 5) begin : g_previous
    always_ff @(posedge clk) begin
      if (tag_in.valid) begin
        previous <= current;
      end
    end

    for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_held
      assign use_previous[sample] = held[sample];
    end
  end else begin : g_no_previous
    assign previous = '0;

    for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_held
      assign use_previous[sample] = 1'b0;
    end
  end

  // Select bytes by AND-OR
  function automatic logic [7:0] select_byte(
    logic [255:0] fresh,
    logic [255:0] stored,
    logic [4:0]   offset,
    logic         from_stored
  );
    logic [31:0] decoded;
    logic [7:0]  result;
    decoded = 32'd1 << offset;
    result = 8'd0;
    for (int position = 0; position < 32; position++) begin
      result = result
             | (fresh[8*position +: 8] & {8{decoded[position] & ~from_stored}})
             | (stored[8*position +: 8] & {8{decoded[position] & from_stored}});
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < SAMPLES; sample++) begin
      pixel_low[sample] <= select_byte(current, previous, offset_low[sample], use_previous[sample]);
      pixel_high[sample] <= select_byte(current, previous, offset_high[sample], use_previous[sample]);
      fraction_out[sample] <= fraction_in[sample];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_out.valid <= 1'b0;
    end else begin
      tag_out.valid <= tag_in.valid;
    end
    tag_out.cand <= tag_in.cand;
    tag_out.issue <= tag_in.issue;
    tag_out.parity <= tag_in.parity;
  end

endmodule
