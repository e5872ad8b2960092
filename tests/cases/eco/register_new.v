module kept(clk, scan_en, scan_in, a, x, y, scan_out);
  input clk;
  wire clk;
  input scan_en;
  wire scan_en;
  input scan_in;
  wire scan_in;
  input a;
  wire a;
  input x;
  wire x;
  output y;
  wire y;
  output scan_out;
  wire scan_out;
  wire a_n;
  wire a_q;
  wire b_n;
  wire x_n;
  (* keep *)
  wire sel;
  wire zero;
  wire z_n;
  DFFHQNx1_ASAP7_75t_L \a_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(a),
    .QN(a_n)
  );
  DFFHQNx1_ASAP7_75t_L \b_q$_DFF_P_  (
    .CLK(clk),
    .D(sel),
    .QN(b_n)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(a_n),
    .Y(a_q)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(x),
    .Y(x_n)
  );
  (* src = "kept.sv:12.3" *)
  DFFHQNx1_ASAP7_75t_L \z_q$_DFF_P_  (
    .CLK(clk),
    .D(x),
    .QN(z_n)
  );
  AND3x1_ASAP7_75t_R _3_ (
    .A(a_q),
    .B(x_n),
    .C(z_n),
    .Y(sel)
  );
  BUFx2_ASAP7_75t_R _5_ (
    .A(sel),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_L _7_ (
    .L(zero)
  );
  BUFx2_ASAP7_75t_R _6_ (
    .A(zero),
    .Y(scan_out)
  );
endmodule
