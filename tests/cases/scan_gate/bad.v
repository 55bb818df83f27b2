// The same chain with its input gate on scan_en in place of test_mode,
// which the scan trace must reject (written for the project, not a design netlist).
module ste_top (clk, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire mode_buffered;
  wire chain_in;
  wire chain_out;
  BUFx2_ASAP7_75t_R u_mode_buffer (.A(test_mode), .Y(mode_buffered));
  AND2x2_ASAP7_75t_R u_gate_in (.A(scan_in[0]), .B(scan_en), .Y(chain_in));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(chain_out));
  AND2x2_ASAP7_75t_R u_gate_out (.A(mode_buffered), .B(chain_out), .Y(scan_out[0]));
endmodule
