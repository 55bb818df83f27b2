// Window row slots of a lane row

module ste_window_rows (
  input  logic [9:0] row,
  input  logic [9:0] height,
  output logic [3:0] slots [5],
  output logic [9:0] need_row,
  output logic       last_row
);

  logic [3:0] bottom_slot;
  logic       below_bottom;

  // Compare group indices only, because the height is a multiple of 4
  assign last_row = row[9:2] >= (height[9:2] - 8'd1);
  assign below_bottom = last_row & row[1];
  assign bottom_slot = height[3:0] - 4'd1;

  // Clamp the rows above the top and below the bottom edge
  assign slots[0] = (row < 10'd4) ? 4'd0 : row[3:0] - 4'd4;
  assign slots[1] = (row < 10'd2) ? 4'd0 : row[3:0] - 4'd2;
  assign slots[2] = row[3:0];
  assign slots[3] = below_bottom ? bottom_slot : row[3:0] + 4'd2;
  assign slots[4] = last_row ? bottom_slot : row[3:0] + 4'd4;

  // Last row that the window reads
  assign need_row = last_row ? height - 10'd1 : row + 10'd4;

endmodule
