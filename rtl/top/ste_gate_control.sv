// Lane clock gate enable

module ste_gate_control (
  input  logic clk,
  input  logic force_open,
  input  logic run,
  input  logic busy,
  input  logic transfer,
  output logic gate_open,
  output logic enable
);

  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  logic [3:0] hold_count;

  // Keep the gate open while work or traffic is pending
  assign gate_open = force_open | run | busy | (hold_count != 4'd0);

  // Count down after the last transfer
  always_ff @(posedge clk) begin
    if (force_open || run || busy || transfer) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // Register the enable for the gate
  always_ff @(posedge clk) begin
    enable <= gate_open;
  end

endmodule
