// Frame and pass sequencer

module ste_sequencer (
  input  logic        clk,
  input  logic        reset,

  input  logic        start_request,
  input  logic [10:0] config_width,
  input  logic [9:0]  config_height,
  input  logic [7:0]  config_dmax,
  input  logic [9:0]  config_tau,
  input  logic [31:0] config_seed,
  input  logic [79:0] config_weights,

  input  logic [3:0]       lane_idle,
  input  logic [3:0]       lane_rows_done,
  input  logic             merge_empty,
  input  logic             links_idle,
  input  logic             left_done,
  input  logic             right_done,
  input  logic             plane_done,
  input  logic [3:0]       fill_done,
  input  logic [3:0]       ref_done,
  input  logic [3:0][10:0] fill_front,
  input  logic [3:0][10:0] ref_front,

  output logic        busy,
  output logic [2:0]  pass,
  output logic        core_in_reset,
  output logic        waking,
  output logic        pass_start,
  output logic        pass_active,
  output logic [3:0]  lane_run,
  output logic [3:0]  cfg_valid,
  output logic        cfg_view,
  output logic        cfg_reverse,
  output logic        cfg_first,
  output logic [10:0] width,
  output logic [9:0]  height,
  output logic [7:0]  dmax,
  output logic [9:0]  tau,
  output logic [31:0] seed,
  output logic [79:0] weights,
  output logic [11:0] row_limit
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_RUN
  } state_t;

  // Lane reset pipeline and credit counters clear within this many cycles
  localparam logic [3:0] WAKE_CYCLES = 4'd12;
  localparam logic [1:0] OPEN_CYCLES = 2'd3;

  state_t      state;
  logic [3:0]  wake_count;
  logic [1:0]  open_count;
  logic [3:0]  lane_idle_q;
  logic [3:0]  lane_done;
  logic        pass_done;
  logic        open_enter;
  logic [2:0]  next_pass;
  logic [10:0] fill_min;
  logic [10:0] ref_min;
  logic [10:0] front;

  // Hold the core in reset and count the wake-up
  always_ff @(posedge clk) begin
    core_in_reset <= reset;
    if (reset) begin
      wake_count <= WAKE_CYCLES;
    end else if (wake_count != 4'd0) begin
      wake_count <= wake_count - 4'd1;
    end
  end

  assign waking = wake_count != 4'd0;

  // Register lane status
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_idle_q <= 4'hf;
    end else begin
      lane_idle_q <= lane_idle;
    end
  end

  assign lane_done = lane_rows_done & lane_idle_q;

  assign pass_done = (&lane_done) &
                     merge_empty &
                     links_idle &
                     left_done &
                     right_done &
                     plane_done &
                     (&fill_done) &
                     (&ref_done);

  // Pass sequence
  assign next_pass = (state == STATE_IDLE) ? 3'd0 : pass + 3'd1;
  assign open_enter = (state == STATE_IDLE && start_request) ||
                      (state == STATE_RUN && pass_done && pass != 3'd5);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      pass <= 3'd0;
      open_count <= 2'd0;
      pass_start <= 1'b0;
      pass_active <= 1'b0;
      cfg_valid <= 4'd0;
      cfg_view <= 1'b0;
      cfg_reverse <= 1'b0;
      cfg_first <= 1'b0;
    end else begin
      pass_start <= open_enter;
      cfg_valid <= 4'd0;
      if (open_enter) begin
        state <= STATE_OPEN;
        busy <= 1'b1;
        pass <= next_pass;
        open_count <= 2'd0;
        pass_active <= 1'b0;
        cfg_view <= next_pass[0];
        cfg_reverse <= (next_pass == 3'd2) || (next_pass == 3'd3);
        cfg_first <= next_pass == 3'd0;
      end else if (state == STATE_OPEN) begin
        if (open_count != OPEN_CYCLES) begin
          open_count <= open_count + 2'd1;
        end else if (!waking) begin
          state <= STATE_RUN;
          pass_active <= 1'b1;
          cfg_valid <= 4'hf;
        end
      end else if (state == STATE_RUN && pass_done) begin
        state <= STATE_IDLE;
        busy <= 1'b0;
        pass_active <= 1'b0;
      end
    end
  end

  // Open each lane from the pass start until it has finished
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_run[k] = (state == STATE_OPEN) || (state == STATE_RUN && !lane_done[k]);
    end
  end

  // Shadow copies of the registers
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start_request && !reset) begin
      width <= config_width;
      height <= config_height;
      dmax <= config_dmax;
      tau <= config_tau;
      seed <= config_seed;
      weights <= config_weights;
    end
  end

  // Release rows behind the slowest generator, in two register stages. A generator on row r has released the rows below r - 4, so rows below r + 12 are accepted, and never fewer than the 16 rows that the buffers hold.
  function automatic logic [10:0] lower(input logic [10:0] first, input logic [10:0] second);
    lower = (second < first) ? second : first;
  endfunction

  assign front = lower(fill_min, ref_min);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_min <= 11'd0;
      ref_min <= 11'd0;
      row_limit <= 12'd0;
    end else begin
      fill_min <= lower(lower(fill_front[0], fill_front[1]), lower(fill_front[2], fill_front[3]));
      ref_min <= lower(lower(ref_front[0], ref_front[1]), lower(ref_front[2], ref_front[3]));
      row_limit <= (front < 11'd4) ? 12'd16 : {1'b0, front} + 12'd12;
    end
  end

endmodule
