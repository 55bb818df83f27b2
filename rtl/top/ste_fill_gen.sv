// Other-image fill generator for one lane

module ste_fill_gen #(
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
  output logic        request_half,
  input  logic        grant,
  input  logic        credit,

  output logic [10:0] front,
  output logic        done,
  output logic        credits_full
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_RUN
  } state_t;

  state_t          state;
  logic [9:0]      row;
  logic [3:0]      slots [5];
  logic [9:0]      need_row;
  logic [5:0]      half_index;
  logic [5:0]      half_last;
  logic [5:0]      half_end;
  logic [2:0]      window;
  logic            credits_available;
  logic            rows_ready;
  logic            row_end;
  logic [3:0]      slot_next [5];
  logic [9:0]      need_next;
  logic            last_row;

  assign half_last = 6'(width[10:4] - 7'd1);
  assign half_end = reverse ? 6'd0 : half_last;

  // Issue one beat a grant while the lane has room
  assign rows_ready = rows_written > {1'b0, need_row};
  assign request = (state == STATE_RUN) & pass_active & send_open & credits_available & rows_ready;
  assign request_sram = half_index[1];
  assign request_half = half_index[0];
  assign request_address = {slots[window], half_index[5:2]};

  assign row_end = (window == 3'd4) && (half_index == half_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      done <= 1'b1;
      row <= 10'(LANE);
      window <= 3'd0;
      half_index <= 6'd0;
    end else if (pass_start) begin
      state <= STATE_SETUP;
      done <= 1'b0;
      row <= 10'(LANE);
    end else begin
      case (state)
        STATE_SETUP: begin
          state <= STATE_RUN;
          window <= 3'd0;
          half_index <= reverse ? half_last : 6'd0;
        end
        STATE_RUN: begin
          if (grant) begin
            if (row_end) begin
              if (last_row) begin
                state <= STATE_IDLE;
                done <= 1'b1;
              end else begin
                state <= STATE_SETUP;
                row <= row + 10'd4;
              end
            end else if (window == 3'd4) begin
              window <= 3'd0;
              half_index <= reverse ? half_index - 6'd1 : half_index + 6'd1;
            end else begin
              window <= window + 3'd1;
            end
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

  // Credits of the lane's fill buffer
  ste_link_credits u_credits (
    .clk       (clk),
    .reset     (reset),
    .send      (grant),
    .credit    (credit),
    .available (credits_available),
    .full      (credits_full)
  );

  assign front = {done, row};

endmodule
