// riu_slice netlist excerpt with three SLVT cells in ten
module riu_slice (core_clk,
    scan_en,
    in_valid,
    flit_valid,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input in_valid;
 output flit_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00004_;
 wire _00005_;
 wire _00006_;
 wire _00007_;
 wire _00008_;

 BUFx2_ASAP7_75t_R input1 (.A(in_valid),
    .Y(_00001_));
 INVx1_ASAP7_75t_SL _11293_ (.A(_00001_),
    .Y(_00002_));
 NAND2xp33_ASAP7_75t_SL _11294_ (.A(_00002_),
    .B(_00001_),
    .Y(_00003_));
 NOR2xp33_ASAP7_75t_R _11295_ (.A(_00003_),
    .B(_00002_),
    .Y(_00004_));
 AND2x2_ASAP7_75t_R _11296_ (.A(_00004_),
    .B(_00001_),
    .Y(_00005_));
 SDFHx1_ASAP7_75t_R \e2_valid_q$_DFF_P_  (.CLK(core_clk),
    .D(_00005_),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(_00006_));
 INVx1_ASAP7_75t_R _11297_ (.A(_00006_),
    .Y(_00007_));
 BUFx2_ASAP7_75t_SL hold1 (.A(_00007_),
    .Y(_00008_));
 BUFx2_ASAP7_75t_R output1 (.A(_00008_),
    .Y(flit_valid));
 BUFx2_ASAP7_75t_R output2 (.A(_00006_),
    .Y(scan_out[0]));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
