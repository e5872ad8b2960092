module grant(clk, scan_en, scan_in, req, full, old, entry, q, scan_out);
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
  wire full_q;
  wire old_q;
  wire room;
  wire grant;
  wire grant_n;
  wire pop;
  wire out_n;
  wire pop_n;
  wire zero;
  DFFHQNx1_ASAP7_75t_L \req_q$_DFF_P_  (.CLK(clk), .D(req), .QN(req_n));
  DFFHQNx1_ASAP7_75t_L \full_q[0]$_DFF_P_  (.CLK(clk), .D(full), .QN(full_n));
  DFFHQNx1_ASAP7_75t_L \old_q$_DFF_P_  (.CLK(clk), .D(old), .QN(old_n));
  DFFHQNx1_ASAP7_75t_L \entry_q$_DFF_P_  (.CLK(clk), .D(entry), .QN(entry_n));
  INVx1_ASAP7_75t_R _1_ (.A(req_n), .Y(req_q));
  INVx1_ASAP7_75t_R _6_ (.A(full_n), .Y(full_q));
  INVx1_ASAP7_75t_R _7_ (.A(old_n), .Y(old_q));
  NAND2x1_ASAP7_75t_R _8_ (.A(full_q), .B(old_q), .Y(room));
  AND2x2_ASAP7_75t_SL _2_ (.A(req_q), .B(room), .Y(grant));
  INVx1_ASAP7_75t_R _3_ (.A(grant), .Y(grant_n));
  NOR2x1_ASAP7_75t_R _4_ (.A(entry_n), .B(grant), .Y(pop));
  DFFHQNx1_ASAP7_75t_L \out_q$_DFF_P_  (.CLK(clk), .D(grant), .QN(out_n));
  DFFHQNx1_ASAP7_75t_L \pop_q$_DFF_P_  (.CLK(clk), .D(pop), .QN(pop_n));
  AND2x2_ASAP7_75t_R _5_ (.A(grant_n), .B(pop_n), .Y(q));
  TIELOx1_ASAP7_75t_L _9_ (.L(zero));
  BUFx2_ASAP7_75t_R _10_ (.A(zero), .Y(scan_out));
endmodule
