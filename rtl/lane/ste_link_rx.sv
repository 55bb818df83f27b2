// Credit link receiver

module ste_link_rx #(
  parameter int WIDTH = 32,
  parameter int DEPTH = ste_pkg::LINK_DEPTH
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_credit,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic             arrive_valid;
  logic [WIDTH-1:0] arrive_data;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic             take;

  // Register the ports
  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= in_valid;
    end
    arrive_data <= in_data;
  end

  // Buffer four entries
  assign head_valid = count != 0;
  assign head_data = entries[read_pointer];
  assign take = pop && head_valid;

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      entries[write_pointer] <= arrive_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (arrive_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(arrive_valid) - (POINTER_BITS + 1)'(take);
    end
  end

  // Return a credit per freed entry
  always_ff @(posedge clk) begin
    if (reset) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= take;
    end
  end

endmodule
