// Two chains of three scan flops. The middle flop of chain 1 has its scan enable tied low, so it takes D in
// shift and the chain loses the pattern although its SI and QN are joined.
module broken_chain (sym_clk, scan_en, scan_in, scan_out);
 input sym_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a1;
 wire a2;
 wire a3;
 wire b1;
 wire b2;
 wire b3;
 wire b4;

 SDFHx1_ASAP7_75t_R a_first (.CLK(sym_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a1));
 SDFHx1_ASAP7_75t_R a_middle (.CLK(sym_clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(a2));
 SDFHx1_ASAP7_75t_L a_last (.CLK(sym_clk), .D(1'b0), .SE(scan_en), .SI(a2), .QN(a3));
 BUFx2_ASAP7_75t_R a_out (.A(a3), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R b_first (.CLK(sym_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
 SDFHx1_ASAP7_75t_SL b_middle (.CLK(sym_clk), .D(1'b1), .SE(1'b0), .SI(b1), .QN(b2));
 SDFHx1_ASAP7_75t_R b_last (.CLK(sym_clk), .D(1'b0), .SE(scan_en), .SI(b2), .QN(b3));
 INVx1_ASAP7_75t_R b_invert (.A(b3), .Y(b4));
 BUFx2_ASAP7_75t_R b_out (.A(b4), .Y(scan_out[1]));
endmodule
