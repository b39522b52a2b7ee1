// riu_slice in shift mode, every functional input held at 0
module scan_dut (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [127:0] scan_in,
  output logic [127:0] scan_out
);

  riu_slice u_level (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .slice_id(2'd0),
    .in_valid(1'b0),
    .in_kind(2'd0),
    .in_page(38'd0),
    .in_entry(46'd0),
    .sweep_done(),
    .dir_valid(),
    .dir_entry(),
    .rb_req(1'b0),
    .rb_addr(2'd0),
    .rb_ack(),
    .rb_rdata(),
    .flit_valid(),
    .flit_data(),
    .flit_last(),
    .flit_done(),
    .flit_credit(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[13:0]),
    .scan_out(scan_out[13:0])
  );

  assign scan_out[127:14] = '0;

endmodule
