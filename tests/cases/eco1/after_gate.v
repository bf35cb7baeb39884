// ECO 1 mapper case: the register is cleared, not held, while the enable register is low
module top (clk, a, en);
  input clk;
  input a;
  input en;
  wire held_n;
  wire enable_n;
  wire enable;
  wire next;
  DFFHQNx1_ASAP7_75t_L \enable_q$_DFF_P_  (
    .CLK(clk),
    .D(en),
    .QN(enable_n)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(enable_n),
    .Y(enable)
  );
  AND2x2_ASAP7_75t_R _3_ (
    .A(enable),
    .B(a),
    .Y(next)
  );
  DFFHQNx1_ASAP7_75t_L \held$_DFF_P_  (
    .CLK(clk),
    .D(next),
    .QN(held_n)
  );
endmodule
