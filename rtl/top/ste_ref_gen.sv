// Reference column generator for one lane

module ste_ref_gen #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        pass_start,
  input  logic        pass_active,
  input  logic [10:0] width,
  input  logic [9:0]  height,
  input  logic        reverse,
  input  logic [10:0] rows_written,
  input  logic        send_open,

  output logic        request,
  output logic        request_sram,
  output logic [7:0]  request_address,
  output logic [5:0]  request_tag,
  input  logic        grant,

  input  logic        word_valid,
  input  logic [1:0]  word_lane,
  input  logic [2:0]  word_row,
  input  logic [31:0] word_data,

  output logic        ref_valid,
  output logic [39:0] ref_data,
  input  logic        credit,

  output logic [10:0] front,
  output logic        done,
  output logic        credits_full
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_EMIT,
    STATE_FETCH,
    STATE_WAIT
  } state_t;

  state_t      state;
  logic [9:0]  row;
  logic [3:0]  slots [5];
  logic [9:0]  need_row;
  logic [3:0]  slot_next [5];
  logic [9:0]  need_next;
  logic        last_row;

  logic [10:0] count;
  logic [9:0]  x;
  logic [9:0]  column_last;
  logic [9:0]  x_step;
  logic        beat_last;
  logic        advance;

  logic [31:0] cache [5];
  logic [7:0]  cache_tag;
  logic        cache_valid;
  logic        cache_hit;
  logic [2:0]  fetch_row;
  logic [2:0]  returned;
  logic        credits_available;
  logic        emit;
  logic        word_here;

  assign column_last = 10'(width - 11'd1);
  assign beat_last = count == (width + 11'd7);
  assign advance = (count >= 11'd4) && (count < width + 11'd3);
  assign x_step = reverse ? 10'h3ff : 10'h001;
  assign cache_hit = cache_valid && (cache_tag == x[9:2]);
  assign emit = (state == STATE_EMIT) & cache_hit & pass_active & send_open & credits_available;
  assign word_here = word_valid && (word_lane == 2'(LANE));

  // Read the window rows of the current four-column chunk
  assign request = (state == STATE_FETCH) & pass_active & (rows_written > {1'b0, need_row});
  assign request_sram = x[5];
  assign request_address = {slots[fetch_row], x[9:6]};
  assign request_tag = {fetch_row, x[4], x[3:2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      done <= 1'b1;
      row <= 10'(LANE);
      count <= 11'd0;
      x <= 10'd0;
      cache_valid <= 1'b0;
      fetch_row <= 3'd0;
    end else if (pass_start) begin
      state <= STATE_SETUP;
      done <= 1'b0;
      row <= 10'(LANE);
      cache_valid <= 1'b0;
    end else begin
      case (state)
        STATE_SETUP: begin
          state <= STATE_EMIT;
          count <= 11'd0;
          x <= reverse ? column_last : 10'd0;
          cache_valid <= 1'b0;
        end
        STATE_EMIT: begin
          if (!cache_hit) begin
            state <= STATE_FETCH;
            fetch_row <= 3'd0;
            cache_valid <= 1'b0;
          end else if (emit) begin
            count <= count + 11'd1;
            if (advance) begin
              x <= x + x_step;
            end
            if (beat_last) begin
              cache_valid <= 1'b0;
              if (last_row) begin
                state <= STATE_IDLE;
                done <= 1'b1;
              end else begin
                state <= STATE_SETUP;
                row <= row + 10'd4;
              end
            end
          end
        end
        STATE_FETCH: begin
          if (request && grant) begin
            fetch_row <= fetch_row + 3'd1;
            if (fetch_row == 3'd4) begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_WAIT: begin
          if (returned == 3'd5) begin
            state <= STATE_EMIT;
            cache_valid <= 1'b1;
            cache_tag <= x[9:2];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Window row slots of the current lane row
  ste_window_rows u_window_rows (
    .row      (row),
    .height   (height),
    .slots    (slot_next),
    .need_row (need_next),
    .last_row (last_row)
  );

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      slots <= slot_next;
      need_row <= need_next;
    end
  end

  // Collect returned words
  always_ff @(posedge clk) begin
    if (word_here) begin
      cache[word_row] <= word_data;
    end
    if (reset || (state == STATE_EMIT && !cache_hit)) begin
      returned <= 3'd0;
    end else if (word_here) begin
      returned <= returned + 3'd1;
    end
  end

  // Send one column beat
  always_ff @(posedge clk) begin
    if (emit) begin
      for (int j = 0; j < 5; j++) begin
        ref_data[8*j +: 8] <= cache[j][8*x[1:0] +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    ref_valid <= !reset && emit;
  end

  // Credits of the lane's reference buffer
  ste_link_credits u_credits (
    .clk       (clk),
    .reset     (reset),
    .send      (emit),
    .credit    (credit),
    .available (credits_available),
    .full      (credits_full)
  );

  assign front = {done, row};

endmodule
