module dead (clk, scan_en, scan_in, req, full, stop, q, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input req;
 input full;
 input stop;
 output q;
 output scan_out;

 wire req_n;
 wire full_n;
 wire stop_n;
 wire req_q;
 wire full_q;
 wire stop_q;
 wire room;
 wire grant;
 wire grant_n;

 SDFHx1_ASAP7_75t_L \req_q$_DFF_P_  (.CLK(clk),
    .D(req),
    .SE(scan_en),
    .SI(scan_in),
    .QN(req_n));
 SDFHx1_ASAP7_75t_L \full_q$_DFF_P_  (.CLK(clk),
    .D(full),
    .SE(scan_en),
    .SI(req_n),
    .QN(full_n));
 SDFHx1_ASAP7_75t_L \stop_q$_DFF_P_  (.CLK(clk),
    .D(stop),
    .SE(scan_en),
    .SI(full_n),
    .QN(stop_n));
 INVx1_ASAP7_75t_R _1_ (.A(req_n),
    .Y(req_q));
 INVx1_ASAP7_75t_R _2_ (.A(full_n),
    .Y(full_q));
 INVx1_ASAP7_75t_R _3_ (.A(stop_n),
    .Y(stop_q));
 NOR2x1_ASAP7_75t_R _4_ (.A(full_q),
    .B(stop_q),
    .Y(room));
 AND2x2_ASAP7_75t_R _5_ (.A(req_q),
    .B(room),
    .Y(grant));
 SDFHx1_ASAP7_75t_L \grant_q$_DFF_P_  (.CLK(clk),
    .D(grant),
    .SE(scan_en),
    .SI(stop_n),
    .QN(grant_n));
 INVx1_ASAP7_75t_R _6_ (.A(grant_n),
    .Y(q));
 BUFx2_ASAP7_75t_R _7_ (.A(grant_n),
    .Y(scan_out));
endmodule
