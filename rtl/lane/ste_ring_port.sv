// SRAM pair input registers

module ste_ring_port #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             read_even,
  input  logic             read_odd,
  input  logic [7:0]       read_even_address,
  input  logic [7:0]       read_odd_address,

  input  logic             write,
  input  logic             write_odd,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,

  output logic             even_enable,
  output logic             even_write,
  output logic [7:0]       even_address,
  output logic             odd_enable,
  output logic             odd_write,
  output logic [7:0]       odd_address,
  output logic [WIDTH-1:0] data_out
);

  logic write_even_now;
  logic write_odd_now;

  // A read owns its SRAM for the cycle.
  assign write_even_now = write && !write_odd && !read_even;
  assign write_odd_now = write && write_odd && !read_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      even_enable <= 1'b0;
      even_write <= 1'b0;
      odd_enable <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      even_enable <= read_even || write_even_now;
      even_write <= write_even_now;
      odd_enable <= read_odd || write_odd_now;
      odd_write <= write_odd_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_even) begin
      even_address <= read_even_address;
    end else if (write_even_now) begin
      even_address <= write_address;
    end
    if (read_odd) begin
      odd_address <= read_odd_address;
    end else if (write_odd_now) begin
      odd_address <= write_address;
    end
    if (write_even_now || write_odd_now) begin
      data_out <= write_data;
    end
  end

endmodule
