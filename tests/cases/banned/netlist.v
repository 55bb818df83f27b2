// Netlist with a cell that the approved list drops
module banned_example (a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  O2A1O1Ixp5_ASAP7_75t_R u_bad (.A1(n1), .A2(b), .B(c), .C(d), .Y(y));
endmodule
