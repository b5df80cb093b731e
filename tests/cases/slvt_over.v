// ----------------------------------------------------------------------------
// slvt_over.v
// Netlist with 40% SLVT cells, over the limit
// ----------------------------------------------------------------------------

module slvt_over (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_L tap_1 ();
 TAPCELL_ASAP7_75t_L tap_2 ();
 INVx1_ASAP7_75t_L u1 (.A(a),
    .Y(n1));
 NAND2x1_ASAP7_75t_L u2 (.A(n1),
    .B(b),
    .Y(n2));
 BUFx2_ASAP7_75t_L u3 (.A(n2),
    .Y(n3));
 AND2x2_ASAP7_75t_L u4 (.A(n3),
    .B(a),
    .Y(n4));
 OR2x2_ASAP7_75t_L u5 (.A(n4),
    .B(b),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_L u6 (.CLK(clk),
    .D(n5),
    .QN(n6));
 INVx1_ASAP7_75t_SL u7 (.A(n6),
    .Y(n7));
 AO21x1_ASAP7_75t_SL u8 (.A1(n7),
    .A2(a),
    .B(b),
    .Y(n8));
 BUFx2_ASAP7_75t_SL u9 (.A(n8),
    .Y(n9));
 BUFx4_ASAP7_75t_SL u10 (.A(n9),
    .Y(y));
endmodule
