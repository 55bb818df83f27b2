// Perturbation LFSR

module ste_lfsr (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [31:0] seed,
  input  logic [1:0]  lane,
  input  logic        step,
  output logic [31:0] state
);

  localparam logic [31:0] GOLDEN = 32'h9E3779B9;
  localparam logic [31:0] TAPS = 32'h80200003;

  logic [31:0] rotated;
  logic [31:0] seeded;

  // Rotate the constant by lane
  always_comb begin
    case (lane)
      2'd0: rotated = GOLDEN;
      2'd1: rotated = {GOLDEN[23:0], GOLDEN[31:24]};
      2'd2: rotated = {GOLDEN[15:0], GOLDEN[31:16]};
      default: rotated = {GOLDEN[7:0], GOLDEN[31:8]};
    endcase
  end

  // A zero seed would lock the register, so it becomes one
  assign seeded = ((seed ^ rotated) == 32'd0) ? 32'd1 : (seed ^ rotated);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 32'd1;
    end else if (load) begin
      state <= seeded;
    end else if (step) begin
      state <= (state >> 1) ^ (state[0] ? TAPS : 32'd0);
    end
  end

endmodule
