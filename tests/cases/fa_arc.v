// Two full adders between registers and ports, each timed through its carry output (FAx1 CON to SN).
// u_adder's carry drives a buffer, so its late path from carry_in runs through the carry. u_adder_open's carry
// is left open, as synthesis leaves it in an XOR tree, so its early path from addend_in runs through the carry.
module fa_arc (core_clk, carry_in, addend_in, a_in, b_in, sum_q, sum_open_q);
  input core_clk;
  input carry_in;
  input addend_in;
  input a_in;
  input b_in;
  output sum_q;
  output sum_open_q;
  wire a;
  wire b;
  wire addend;
  wire sum_n;
  wire carry_n;
  wire carry_load;
  wire sum_open_n;
  wire carry_open_n;
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(core_clk), .D(a_in), .QN(a));
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(core_clk), .D(b_in), .QN(b));
  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(carry_in), .SN(sum_n), .CON(carry_n));
  BUFx12f_ASAP7_75t_R u_carry_load (.A(carry_n), .Y(carry_load));
  DFFHQNx1_ASAP7_75t_R r_sum (.CLK(core_clk), .D(sum_n), .QN(sum_q));
  BUFx2_ASAP7_75t_R u_addend (.A(addend_in), .Y(addend));
  FAx1_ASAP7_75t_L u_adder_open (.A(a), .B(addend), .CI(b), .SN(sum_open_n), .CON(carry_open_n));
  DFFHQNx1_ASAP7_75t_R r_sum_open (.CLK(core_clk), .D(sum_open_n), .QN(sum_open_q));
endmodule
