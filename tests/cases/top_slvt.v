// riu_top netlist excerpt: the four slices and a few spine cells
module riu_top (core_clk,
    scan_en,
    wr0_valid,
    flit_valid);
 input core_clk;
 input scan_en;
 input wr0_valid;
 output flit_valid;

 wire _00001_;
 wire [3:0] slice_valid;
 wire [3:0] slice_flit;

 BUFx2_ASAP7_75t_R input1 (.A(wr0_valid),
    .Y(_00001_));
 INVx1_ASAP7_75t_R _16119_ (.A(_00001_),
    .Y(slice_valid[0]));
 INVx1_ASAP7_75t_R _16120_ (.A(_00001_),
    .Y(slice_valid[1]));
 NAND2xp33_ASAP7_75t_R _16121_ (.A(slice_flit[0]),
    .B(slice_flit[1]),
    .Y(flit_valid));
 riu_slice u_slice0 (.core_clk(core_clk),
    .scan_en(scan_en),
    .in_valid(slice_valid[0]),
    .flit_valid(slice_flit[0]));
 riu_slice u_slice1 (.core_clk(core_clk),
    .scan_en(scan_en),
    .in_valid(slice_valid[1]),
    .flit_valid(slice_flit[1]));
 riu_slice u_slice2 (.core_clk(core_clk),
    .scan_en(scan_en),
    .in_valid(slice_valid[0]),
    .flit_valid(slice_flit[2]));
 riu_slice u_slice3 (.core_clk(core_clk),
    .scan_en(scan_en),
    .in_valid(slice_valid[1]),
    .flit_valid(slice_flit[3]));
endmodule
