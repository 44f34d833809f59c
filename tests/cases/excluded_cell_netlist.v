// ==============================================================================
// excluded_cell_netlist.v: hand-written netlist holding one excluded cell
// ==============================================================================
// The excluded-cell count must report 1 here and fail.

module excluded_cell_netlist (a, b, c, d, y, z);
  input a, b, c, d;
  output y, z;
  wire n1;

  sky130_fd_sc_hd__nand2_1 u_approved (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__nand4_1 u_excluded (.A(n1), .B(b), .C(c), .D(d), .Y(y));
  sky130_fd_sc_hd__inv_16 u_inverter (.A(n1), .Y(z));
endmodule
