module grant (clk, scan_en, scan_in, req, full, old, entry, q, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input req;
 input full;
 input old;
 input entry;
 output q;
 output scan_out;

 wire req_n;
 wire full_n;
 wire old_n;
 wire entry_n;
 wire req_q;
 wire grant;
 wire \queue.grant_buf[0] ;
 wire grant_n;
 wire pop;
 wire out_n;
 wire pop_n;
 wire clk_leaf;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(clk_leaf));
 SDFHx1_ASAP7_75t_L \req_q$_DFF_P_  (.CLK(clk_leaf),
    .D(req),
    .SE(scan_en),
    .SI(scan_in),
    .QN(req_n));
 SDFHx1_ASAP7_75t_L \full_q[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(full),
    .SE(scan_en),
    .SI(req_n),
    .QN(full_n));
 SDFHx1_ASAP7_75t_L \old_q$_DFF_P_  (.CLK(clk_leaf),
    .D(old),
    .SE(scan_en),
    .SI(full_n),
    .QN(old_n));
 SDFHx1_ASAP7_75t_L \entry_q$_DFF_P_  (.CLK(clk_leaf),
    .D(entry),
    .SE(scan_en),
    .SI(old_n),
    .QN(entry_n));
 INVx1_ASAP7_75t_R _1_ (.A(req_n),
    .Y(req_q));
 AND2x2_ASAP7_75t_R _2_ (.A(req_q),
    .B(full_n),
    .Y(grant));
 BUFx2_ASAP7_75t_L hold1 (.A(grant),
    .Y(\queue.grant_buf[0] ));
 INVx1_ASAP7_75t_R _3_ (.A(grant),
    .Y(grant_n));
 NOR2x1_ASAP7_75t_R _4_ (.A(entry_n),
    .B(grant),
    .Y(pop));
 SDFHx1_ASAP7_75t_L \out_q$_DFF_P_  (.CLK(clk_leaf),
    .D(\queue.grant_buf[0] ),
    .SE(scan_en),
    .SI(entry_n),
    .QN(out_n));
 SDFHx1_ASAP7_75t_L \pop_q$_DFF_P_  (.CLK(clk_leaf),
    .D(pop),
    .SE(scan_en),
    .SI(out_n),
    .QN(pop_n));
 AND2x2_ASAP7_75t_R _5_ (.A(grant_n),
    .B(pop_n),
    .Y(q));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(pop_n),
    .Y(scan_out));
endmodule
