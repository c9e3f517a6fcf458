// SLVT-heavy netlist

module slvt_heavy (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
 AND2x2_ASAP7_75t_SL u_and (.A(n2), .B(c), .Y(n3));
 BUFx4_ASAP7_75t_SL u_buf_1 (.A(n3), .Y(n4));
 OR2x2_ASAP7_75t_L u_or (.A(n4), .B(a), .Y(n5));
 INVx1_ASAP7_75t_R u_inv_2 (.A(n5), .Y(y));
 BUFx2_ASAP7_75t_R u_buf_2 (.A(n4), .Y(z));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 TAPCELL_ASAP7_75t_R TAP_3 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 FILLER_ASAP7_75t_R FILLER_1 ();
 FILLERxp5_ASAP7_75t_R FILLER_2 ();
 DECAPx2_ASAP7_75t_R DECAP_0 ();
endmodule
