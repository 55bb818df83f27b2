// Winner merge onto the plane output

module ste_plane_merge (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_reset_n,
  input  logic            pass_start,
  input  logic [10:0]     width,
  input  logic [9:0]      height,
  input  logic            reverse,
  input  logic [2:0]      pass,

  input  logic [3:0]       res_valid,
  input  logic [3:0][31:0] res_data,
  input  logic [3:0][9:0]  res_col,
  input  logic [3:0][9:0]  res_row,
  input  logic [3:0]       res_last,
  output logic [3:0]       res_credit,

  output logic [63:0]     m_plane_tdata,
  output logic            m_plane_tvalid,
  output logic            m_plane_tlast,
  output logic            m_plane_tuser,
  output logic [2:0]      m_plane_tdest,
  input  logic            m_plane_tready,

  output logic [3:0]      rows_done,
  output logic [3:0]      buffer_busy,
  output logic            empty
);

  localparam int ENTRY_WIDTH = 53;

  logic [3:0][3:0][ENTRY_WIDTH-1:0] entries;
  logic [3:0][1:0] write_pointer;
  logic [3:0][1:0] read_pointer;
  logic [3:0][2:0] count;
  logic [3:0][7:0] rows_seen;
  logic [3:0]      pop;

  logic [1:0]             pointer;
  logic [1:0]             chosen;
  logic                   load;
  logic [ENTRY_WIDTH-1:0] entry;
  logic [31:0]            entry_plane;
  logic [9:0]             entry_col;
  logic [9:0]             entry_row;
  logic                   entry_last;
  logic [9:0]             image_x;
  logic [9:0]             image_y;
  logic                   first_pending;

  // Receive winners, four entries a lane
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (res_valid[k]) begin
        entries[k][write_pointer[k]] <= {res_last[k], res_row[k], res_col[k], res_data[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset) begin
        write_pointer[k] <= 2'd0;
        read_pointer[k] <= 2'd0;
        count[k] <= 3'd0;
      end else begin
        write_pointer[k] <= write_pointer[k] + {1'b0, res_valid[k]};
        read_pointer[k] <= read_pointer[k] + {1'b0, pop[k]};
        count[k] <= count[k] + {2'd0, res_valid[k]} - {2'd0, pop[k]};
      end
    end
  end

  // Count finished lane rows
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset || pass_start) begin
        rows_seen[k] <= 8'd0;
      end else if (res_valid[k] && res_last[k]) begin
        rows_seen[k] <= rows_seen[k] + 8'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rows_done[k] = rows_seen[k] == height[9:2];
      buffer_busy[k] = count[k] != 3'd0;
    end
  end

  // Pick a lane round robin when the output register is free
  always_comb begin
    chosen = pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (buffer_busy[2'(pointer + 2'(offset))]) begin
        chosen = 2'(pointer + 2'(offset));
      end
    end
  end

  assign load = !m_plane_tvalid && (|buffer_busy);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pop[k] = load && chosen == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 2'd0;
    end else if (load) begin
      pointer <= chosen + 2'd1;
    end
  end

  // Convert pass coordinates to image coordinates
  assign entry = entries[chosen][read_pointer[chosen]];
  assign {entry_last, entry_row, entry_col, entry_plane} = entry;
  assign image_x = reverse ? 10'(width - 11'd1) - entry_col : entry_col;
  assign image_y = reverse ? (height - 10'd1) - entry_row : entry_row;

  // Output register, loaded only while empty
  always_ff @(posedge clk) begin
    if (load) begin
      m_plane_tdata <= {9'd0, pass, image_y, image_x, entry_plane};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_plane_tlast <= 1'b0;
      m_plane_tuser <= 1'b0;
      m_plane_tdest <= 3'd0;
    end else if (load) begin
      m_plane_tlast <= entry_last;
      m_plane_tuser <= first_pending;
      m_plane_tdest <= {1'b0, chosen};
    end
  end

  always_ff @(posedge clk) begin
    m_plane_tvalid <= port_reset_n & !reset & (load | (m_plane_tvalid & !m_plane_tready));
  end

  // Mark the first winner of a pass
  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
    end else if (pass_start) begin
      first_pending <= 1'b1;
    end else if (load) begin
      first_pending <= 1'b0;
    end
  end

  // Return a credit for every entry sent on
  always_ff @(posedge clk) begin
    res_credit <= reset ? 4'd0 : pop;
  end

  assign empty = !m_plane_tvalid && !(|buffer_busy);

endmodule
