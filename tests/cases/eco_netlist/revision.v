module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire m1;
  wire m2;
  wire m3;
  wire p1;
  wire p2;
  wire p3;
  NAND2xp5_ASAP7_75t_R h1 (
    .A(a),
    .B(b),
    .Y(m1)
  );
  XOR2xp5_ASAP7_75t_R h2 (
    .A(p1),
    .B(p3),
    .Y(m2)
  );
  INVx1_ASAP7_75t_R h3 (
    .A(a),
    .Y(m3)
  );
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (
    .CLK(clk),
    .D(m1),
    .QN(p1)
  );
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (
    .CLK(clk),
    .D(m2),
    .QN(p2)
  );
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_  (
    .CLK(clk),
    .D(m3),
    .QN(p3)
  );
  INVx1_ASAP7_75t_R h4 (
    .A(p2),
    .Y(y)
  );
endmodule
