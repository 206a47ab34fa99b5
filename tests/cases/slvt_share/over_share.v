// Ten cells, four of them SLVT (40%), with taps and fill that do not count.
module over_share (a, b, y);
 input a;
 input b;
 output y;

 wire [8:0] n;

 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_R fill_0 ();
 NAND2x1_ASAP7_75t_R g0 (.A(a), .B(b), .Y(n[0]));
 INVx1_ASAP7_75t_R g1 (.A(n[0]), .Y(n[1]));
 INVx1_ASAP7_75t_L g2 (.A(n[1]), .Y(n[2]));
 INVx1_ASAP7_75t_L g3 (.A(n[2]), .Y(n[3]));
 INVx1_ASAP7_75t_R g4 (.A(n[3]), .Y(n[4]));
 INVx1_ASAP7_75t_SL g5 (.A(n[4]), .Y(n[5]));
 INVx1_ASAP7_75t_SL g6 (.A(n[5]), .Y(n[6]));
 INVx1_ASAP7_75t_SL g7 (.A(n[6]), .Y(n[7]));
 INVx1_ASAP7_75t_SL g8 (.A(n[7]), .Y(n[8]));
 BUFx2_ASAP7_75t_R g9 (.A(n[8]), .Y(y));
endmodule
