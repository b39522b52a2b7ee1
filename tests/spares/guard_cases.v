// Constraint guard cases: a spare flop with a tied clock passes, a working flop with one does not

module guard_spare_only (input core_clk, input d, output q);
  wire low;
  TIELOx1_ASAP7_75t_R spare_g01_tielo (.L(low));
  DFFHQNx1_ASAP7_75t_R spare_g01_dff (.CLK(low), .D(low), .QN());
  DFFHQNx1_ASAP7_75t_R state_q (.CLK(core_clk), .D(d), .QN(q));
endmodule

module guard_unclocked (input core_clk, input d, output q);
  wire low;
  TIELOx1_ASAP7_75t_R spare_g01_tielo (.L(low));
  DFFHQNx1_ASAP7_75t_R spare_g01_dff (.CLK(low), .D(low), .QN());
  DFFHQNx1_ASAP7_75t_R state_q (.CLK(low), .D(d), .QN(q));
endmodule
