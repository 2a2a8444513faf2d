module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  NAND2xp5_ASAP7_75t_R g1 (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_R g2 (
    .A(q1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(q2)
  );
  INVx1_ASAP7_75t_R g3 (
    .A(q2),
    .Y(y)
  );
endmodule
