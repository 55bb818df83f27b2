// Lane-to-lane winner FIFO

module ste_lane_fifo (
  input  logic        clk,
  input  logic        reset,

  input  logic        receive_valid,
  input  logic [31:0] receive_data,
  output logic        receive_credit,

  input  logic        send_open,
  output logic        send_valid,
  output logic [31:0] send_data,
  input  logic        send_credit,

  output logic        busy,
  output logic        credits_full
);

  logic [3:0][31:0] entries;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             credits_available;
  logic             pop;

  // Receive from the west lane
  always_ff @(posedge clk) begin
    if (receive_valid) begin
      entries[write_pointer] <= receive_data;
    end
  end

  // Send east while the next lane has room
  assign pop = (count != 3'd0) & credits_available & send_open;

  always_ff @(posedge clk) begin
    if (pop) begin
      send_data <= entries[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      send_valid <= 1'b0;
      receive_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, receive_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'd0, receive_valid} - {2'd0, pop};
      send_valid <= pop;
      receive_credit <= pop;
    end
  end

  // Count credits of the next lane's up buffer
  ste_link_credits u_credits (
    .clk       (clk),
    .reset     (reset),
    .send      (pop),
    .credit    (send_credit),
    .available (credits_available),
    .full      (credits_full)
  );

  assign busy = count != 3'd0;

endmodule
