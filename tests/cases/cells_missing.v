// ----------------------------------------------------------------------------
// cells_missing.v
// Netlist with a cell that has no model
// ----------------------------------------------------------------------------

module cells_missing (a, y);
 input a;
 output y;
 wire n1;

 INVx1_ASAP7_75t_L u1 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_R u2 (.A(n1),
    .Y(y));
endmodule
