// Credit link sender

module ste_link_tx #(
  parameter int WIDTH = 32,
  parameter int DEPTH = ste_pkg::LINK_DEPTH
) (
  input  logic             clk,
  input  logic             reset,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_credit,

  output logic             available,
  input  logic             reserve,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  credit_arrived;
  logic [COUNT_BITS-1:0] credits;

  // Register the ports
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_arrived <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      credit_arrived <= out_credit;
      out_valid <= send;
    end
  end

  // Clear the data too, so no port is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
    end else if (send) begin
      out_data <= send_data;
    end
  end

  // A credit is taken when a period is committed, before its beat is sent.
  assign available = credits != 0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= COUNT_BITS'(DEPTH);
    end else begin
      credits <= credits + COUNT_BITS'(credit_arrived) - COUNT_BITS'(reserve);
    end
  end

endmodule
