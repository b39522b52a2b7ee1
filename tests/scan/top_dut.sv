// riu_top in shift mode, every functional input held at 0 and rst_n high
module scan_dut (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [127:0] scan_in,
  output logic [127:0] scan_out
);

  riu_top u_level (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .wr0_valid(1'b0),
    .wr0_data(128'd0),
    .wr0_ready(),
    .wr1_valid(1'b0),
    .wr1_data(128'd0),
    .wr1_ready(),
    .fence_valid(1'b0),
    .fence_data(64'd0),
    .fence_ready(),
    .flit_valid(),
    .flit_data(),
    .flit_credit(1'b0),
    .ack_valid(1'b0),
    .ack_data(64'd0),
    .ack_ready(),
    .cmpl_valid(),
    .cmpl_data(),
    .cmpl_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in[81:0]),
    .scan_out(scan_out[81:0])
  );

  assign scan_out[127:82] = '0;

endmodule
