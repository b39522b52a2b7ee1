// reg_we's path in release 1.6's routed top, cut out with its wires (joint_arc.spef). In the top, the AO32x1
// _23193_ takes the same net (net1142) on A2 and A3. u_tied keeps that. u_split is the same path with A3 on
// a port of its own, the pin left as an inner node of net1142_split. u_reduced is the AO22x1 that the tied
// AO32x1 computes (A1 & A2 | B1 & B2). One buffer stands for the clock tree.
module joint_arc (core_clk, reg_we, reg_we_split, reg_we_reduced, a3_split, a1_in, b1_in, b2_in, write_q, write_split_q,
  write_reduced_q);
  input core_clk;
  input reg_we;
  input reg_we_split;
  input reg_we_reduced;
  input a3_split;
  input a1_in;
  input b1_in;
  input b2_in;
  output write_q;
  output write_split_q;
  output write_reduced_q;
  wire net1847;
  wire net1142;
  wire tied_y;
  wire tied_d;
  wire net1847_split;
  wire net1142_split;
  wire split_y;
  wire split_d;
  wire net1847_reduced;
  wire net1142_reduced;
  wire reduced_y;
  wire reduced_d;
  wire clock;

  BUFx4f_ASAP7_75t_R u_clock (.A(core_clk), .Y(clock));

  BUFx2_ASAP7_75t_L rebuffer1873 (.A(reg_we), .Y(net1847));
  BUFx2_ASAP7_75t_L input1142 (.A(net1847), .Y(net1142));
  AO32x1_ASAP7_75t_L u_tied (.A1(a1_in), .A2(net1142), .A3(net1142), .B1(b1_in), .B2(b2_in), .Y(tied_y));
  HB1xp67_ASAP7_75t_R hold5951 (.A(tied_y), .Y(tied_d));
  SDFHx1_ASAP7_75t_R r_write (.CLK(clock), .D(tied_d), .SE(1'b0), .SI(1'b0), .QN(write_q));

  BUFx2_ASAP7_75t_L rebuffer1873_split (.A(reg_we_split), .Y(net1847_split));
  BUFx2_ASAP7_75t_L input1142_split (.A(net1847_split), .Y(net1142_split));
  AO32x1_ASAP7_75t_L u_split (.A1(a1_in), .A2(net1142_split), .A3(a3_split), .B1(b1_in), .B2(b2_in), .Y(split_y));
  HB1xp67_ASAP7_75t_R hold5951_split (.A(split_y), .Y(split_d));
  SDFHx1_ASAP7_75t_R r_write_split (.CLK(clock), .D(split_d), .SE(1'b0), .SI(1'b0), .QN(write_split_q));

  BUFx2_ASAP7_75t_L rebuffer1873_reduced (.A(reg_we_reduced), .Y(net1847_reduced));
  BUFx2_ASAP7_75t_L input1142_reduced (.A(net1847_reduced), .Y(net1142_reduced));
  AO22x1_ASAP7_75t_L u_reduced (.A1(a1_in), .A2(net1142_reduced), .B1(b1_in), .B2(b2_in), .Y(reduced_y));
  HB1xp67_ASAP7_75t_R hold5951_reduced (.A(reduced_y), .Y(reduced_d));
  SDFHx1_ASAP7_75t_R r_write_reduced (.CLK(clock), .D(reduced_d), .SE(1'b0), .SI(1'b0), .QN(write_reduced_q));
endmodule
