module dead(clk, scan_en, scan_in, req, full, stop, q, scan_out);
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
  wire grant;
  wire grant_n;
  wire zero;
  DFFHQNx1_ASAP7_75t_L \req_q$_DFF_P_  (.CLK(clk), .D(req), .QN(req_n));
  DFFHQNx1_ASAP7_75t_L \full_q$_DFF_P_  (.CLK(clk), .D(full), .QN(full_n));
  DFFHQNx1_ASAP7_75t_L \stop_q$_DFF_P_  (.CLK(clk), .D(stop), .QN(stop_n));
  INVx1_ASAP7_75t_R _1_ (.A(req_n), .Y(req_q));
  AND2x2_ASAP7_75t_R _5_ (.A(req_q), .B(stop_n), .Y(grant));
  DFFHQNx1_ASAP7_75t_L \grant_q$_DFF_P_  (.CLK(clk), .D(grant), .QN(grant_n));
  INVx1_ASAP7_75t_R _6_ (.A(grant_n), .Y(q));
  TIELOx1_ASAP7_75t_L _9_ (.L(zero));
  BUFx2_ASAP7_75t_R _7_ (.A(zero), .Y(scan_out));
endmodule
