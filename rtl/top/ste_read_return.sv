// Line buffer read data return

module ste_read_return (
  input  logic         clk,
  input  logic         reset,
  input  logic         view,
  input  logic         reverse,

  input  logic [255:0] left_even_data,
  input  logic [255:0] left_odd_data,
  input  logic [255:0] right_even_data,
  input  logic [255:0] right_odd_data,

  input  logic         fill_return_valid,
  input  logic [1:0]   fill_return_lane,
  input  logic         fill_return_sram,
  input  logic         fill_return_half,

  input  logic         ref_return_valid,
  input  logic [1:0]   ref_return_lane,
  input  logic         ref_return_sram,
  input  logic [5:0]   ref_return_tag,

  output logic [3:0]   fill_valid,
  output logic [127:0] fill_data,

  output logic         ref_word_valid,
  output logic [1:0]   ref_word_lane,
  output logic [2:0]   ref_word_row,
  output logic [31:0]  ref_word_data
);

  logic [2:0]   ref_row;
  logic         ref_half;
  logic [1:0]   ref_chunk;
  logic         left_sram;
  logic         left_half;
  logic         right_sram;
  logic         right_half;
  logic [255:0] left_word;
  logic [255:0] right_word;
  logic [127:0] left_data;
  logic [127:0] right_data;
  logic [127:0] other_half;
  logic [127:0] other_reversed;
  logic [127:0] reference_half;

  assign {ref_row, ref_half, ref_chunk} = ref_return_tag;

  // Select the SRAM and half that each image returned
  assign left_sram = view ? fill_return_sram : ref_return_sram;
  assign left_half = view ? fill_return_half : ref_half;
  assign right_sram = view ? ref_return_sram : fill_return_sram;
  assign right_half = view ? ref_half : fill_return_half;

  assign left_word = left_sram ? left_odd_data : left_even_data;
  assign right_word = right_sram ? right_odd_data : right_even_data;
  assign left_data = left_half ? left_word[255:128] : left_word[127:0];
  assign right_data = right_half ? right_word[255:128] : right_word[127:0];

  assign other_half = view ? left_data : right_data;
  assign reference_half = view ? right_data : left_data;

  // Fill beat, in pass order
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      other_reversed[8*i +: 8] = other_half[8*(15-i) +: 8];
    end
  end

  // Load only in the cycle after a read, because the macro output is undefined after a cycle without one
  always_ff @(posedge clk) begin
    if (fill_return_valid) begin
      fill_data <= reverse ? other_reversed : other_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      fill_valid[k] <= !reset && fill_return_valid && fill_return_lane == 2'(k);
    end
  end

  // Four reference pixels of one window row
  always_ff @(posedge clk) begin
    if (ref_return_valid) begin
      ref_word_data <= reference_half[32*ref_chunk +: 32];
      ref_word_lane <= ref_return_lane;
      ref_word_row <= ref_row;
    end
  end

  always_ff @(posedge clk) begin
    ref_word_valid <= !reset && ref_return_valid;
  end

endmodule
