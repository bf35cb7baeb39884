// ECO 1 mapper case: a register and an enable register, before the change
module top (clk, a, en);
  input clk;
  input a;
  input en;
  wire held_n;
  wire enable_n;
  DFFHQNx1_ASAP7_75t_L \enable_q$_DFF_P_  (
    .CLK(clk),
    .D(en),
    .QN(enable_n)
  );
  DFFHQNx1_ASAP7_75t_L \held$_DFF_P_  (
    .CLK(clk),
    .D(a),
    .QN(held_n)
  );
endmodule
