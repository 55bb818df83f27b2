// Image line buffer control

module ste_line_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset_n,
  input  logic         frame_start,
  input  logic         pass_start,
  input  logic         pass_active,
  input  logic [10:0]  width,
  input  logic [9:0]   height,
  input  logic [11:0]  row_limit,

  input  logic [63:0]  s_tdata,
  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic         s_tuser,

  output logic [10:0]  rows_written,
  output logic         image_done,
  output logic [1:0]   write_busy,

  input  logic         read_valid,
  input  logic         read_sram,
  input  logic [7:0]   read_address,

  output logic         even_enable,
  output logic         even_write,
  output logic [7:0]   even_address,
  output logic         odd_enable,
  output logic         odd_write,
  output logic [7:0]   odd_address,
  output logic [255:0] write_data
);

  logic [6:0]  beat_in_row;
  logic [9:0]  row;
  logic        last_beat;
  logic        accept;
  logic        aligned;
  logic        held;
  logic        take;
  logic        row_allowed;
  logic        next_row_allowed;
  logic        ready_next;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_slot;
  logic [4:0]  beat_word;
  logic [1:0]  beat_sub;
  logic        beat_word_end;
  logic        beat_row_end;

  logic [3:0][63:0] assembly;
  logic        write_now;
  logic        write_sram;
  logic [7:0]  write_address;

  // Drop beats from a frame start up to the one with TUSER high. A source may still hold a beat of a frame that a core reset aborted.
  assign accept = s_tvalid & s_tready;
  assign take = accept & !held & (aligned | s_tuser);

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      aligned <= 1'b0;
    end else if (accept && s_tuser && !held) begin
      aligned <= 1'b1;
    end
  end

  // Mark the beat on TVALID that did not move at the edge where a core reset comes. It belongs to the aborted frame, so it is dropped when it moves and aligns nothing. TVALID low ends the mark, as from a source reset with the block.
  always_ff @(posedge clk) begin
    if (!port_reset_n && !reset) begin
      held <= s_tvalid & !s_tready;
    end else if (!s_tvalid || s_tready) begin
      held <= 1'b0;
    end
  end

  // Accept rows that are inside the image and released
  assign last_beat = ({1'b0, beat_in_row} + 8'd1) == width[10:3];
  assign row_allowed = (row < height) && ({2'd0, row} < row_limit);
  assign next_row_allowed = ((row + 10'd1) < height) && ({2'd0, row} + 12'd1 < row_limit);

  always_comb begin
    if (take && last_beat) begin
      ready_next = pass_active & next_row_allowed;
    end else begin
      ready_next = pass_active & row_allowed;
    end
  end

  // Clear the ready from the raw pin as well, so it falls one cycle after rst_n and not two
  always_ff @(posedge clk) begin
    s_tready <= port_reset_n & !reset & !pass_start & ready_next;
  end

  // Count the beats taken
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      beat_in_row <= 7'd0;
      row <= 10'd0;
    end else if (take) begin
      if (last_beat) begin
        beat_in_row <= 7'd0;
        row <= row + 10'd1;
      end else begin
        beat_in_row <= beat_in_row + 7'd1;
      end
    end
  end

  // Register the beat at the pin
  always_ff @(posedge clk) begin
    beat_data <= s_tdata;
    beat_slot <= row[3:0];
    beat_word <= beat_in_row[6:2];
    beat_sub <= beat_in_row[1:0];
    beat_word_end <= last_beat || (beat_in_row[1:0] == 2'd3);
    beat_row_end <= last_beat;
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // Gather four beats into a word
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      assembly[beat_sub] <= beat_data;
    end
  end

  assign write_data = assembly;

  // Write a word the cycle after its last beat, ahead of any read
  assign write_now = beat_valid & beat_word_end;
  assign write_sram = beat_word[0];
  assign write_address = {beat_slot, beat_word[4:1]};
  assign write_busy = {write_now & write_sram, write_now & !write_sram};

  always_ff @(posedge clk) begin
    if (reset) begin
      even_enable <= 1'b0;
      even_write <= 1'b0;
      odd_enable <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      even_enable <= write_busy[0] | (read_valid & !read_sram);
      even_write <= write_busy[0];
      odd_enable <= write_busy[1] | (read_valid & read_sram);
      odd_write <= write_busy[1];
    end
  end

  always_ff @(posedge clk) begin
    if (write_busy[0]) begin
      even_address <= write_address;
    end else if (read_valid && !read_sram) begin
      even_address <= read_address;
    end
    if (write_busy[1]) begin
      odd_address <= write_address;
    end else if (read_valid && read_sram) begin
      odd_address <= read_address;
    end
  end

  // Rows complete in the SRAMs
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      rows_written <= 11'd0;
    end else if (write_now && beat_row_end) begin
      rows_written <= rows_written + 11'd1;
    end
  end

  assign image_done = rows_written == {1'b0, height};

endmodule
