module kept (clk, scan_en, scan_in, a, x, y, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input x;
 output y;
 output scan_out;

 wire a_n;
 wire a_q;
 wire b_n;
 wire x_n;
 wire sel;
 wire other;

 SDFHx1_ASAP7_75t_L \a_q[0]$_DFF_P_  (.CLK(clk),
    .D(a),
    .SE(scan_en),
    .SI(scan_in),
    .QN(a_n));
 SDFHx1_ASAP7_75t_L \b_q$_DFF_P_  (.CLK(clk),
    .D(sel),
    .SE(scan_en),
    .SI(a_n),
    .QN(b_n));
 INVx1_ASAP7_75t_R _1_ (.A(a_n),
    .Y(a_q));
 INVx1_ASAP7_75t_R _2_ (.A(x),
    .Y(x_n));
 AND2x2_ASAP7_75t_R _3_ (.A(a_q),
    .B(x),
    .Y(sel));
 AND2x2_ASAP7_75t_R _4_ (.A(y),
    .B(x_n),
    .Y(other));
 BUFx2_ASAP7_75t_R _5_ (.A(other),
    .Y(y));
 BUFx2_ASAP7_75t_R _6_ (.A(b_n),
    .Y(scan_out));
endmodule
