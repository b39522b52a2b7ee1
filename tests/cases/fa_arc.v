// A full adder between registers and a port, whose sum is timed through its carry output (FAx1 CON to SN).
// The carry drives only a buffer, which loads it as a carry chain would.
module fa_arc (core_clk, carry_in, a_in, b_in, sum_q);
  input core_clk;
  input carry_in;
  input a_in;
  input b_in;
  output sum_q;
  wire a;
  wire b;
  wire sum_n;
  wire carry_n;
  wire carry_load;
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(core_clk), .D(a_in), .QN(a));
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(core_clk), .D(b_in), .QN(b));
  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(carry_in), .SN(sum_n), .CON(carry_n));
  BUFx12f_ASAP7_75t_R u_carry_load (.A(carry_n), .Y(carry_load));
  DFFHQNx1_ASAP7_75t_R r_sum (.CLK(core_clk), .D(sum_n), .QN(sum_q));
endmodule
