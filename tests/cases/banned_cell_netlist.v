// Made by the project: a netlist with exactly one banned cell (sg13g2_nand4_1), which the banned cell check must reject

module banned_cell_netlist (a, b, c, d, y, z);
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire ab_n;

  sg13g2_nand2_1 u_nand2 (.A(a), .B(b), .Y(ab_n));
  sg13g2_inv_1 u_inv (.A(ab_n), .Y(z));
  sg13g2_nand4_1 u_nand4 (.A(a), .B(b), .C(c), .D(d), .Y(y));
endmodule
