// Replica invalidation unit: the spine and the four slices. Writes and fences
// enter through the ingress at the west end and are steered to the slice of
// their page. Flits from the slices are merged onto the flit port, and the fence
// unit counts their invalidations and completes fences in order. The reset is
// synchronized once and piped to every slice and to the spine.

// Ignored port bits: wr*_data above the page, fence_data[63], ack_data above the
// count, reg_addr[1:0], reg_wdata[31:30] and the spine's scan inputs until layout.
/* verilator lint_off UNUSEDSIGNAL */
module riu_top
  import riu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  input  logic                      wr0_valid,
  input  logic [127:0]              wr0_data,
  output logic                      wr0_ready,
  input  logic                      wr1_valid,
  input  logic [127:0]              wr1_data,
  output logic                      wr1_ready,

  input  logic                      fence_valid,
  input  logic [63:0]               fence_data,
  output logic                      fence_ready,

  output logic                      flit_valid,
  output logic [255:0]              flit_data,
  input  logic                      flit_credit,

  input  logic                      ack_valid,
  input  logic [63:0]               ack_data,
  output logic                      ack_ready,

  output logic                      cmpl_valid,
  output logic [63:0]               cmpl_data,
  input  logic                      cmpl_ready,

  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // reset pipeline
  logic              sync_rst_n;
  logic              reset_stage;
  logic              spine_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  riu_reset_sync u_reset_sync (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .sync_rst_n(sync_rst_n)
  );

  // The last stage has one copy per slice and one for the spine, so each copy
  // sits beside its loads. Synthesis must keep the copies apart.
  always_ff @(posedge core_clk) begin
    reset_stage <= sync_rst_n;
    spine_rst_n <= reset_stage;
    slice_rst_n <= {SLICES{reset_stage}};
  end

  // The spine's units enter reset with the synchronizer, at the first edge after rst_n falls, so that they
  // take and count nothing that their ports, already held by sync_rst_n, no longer show. They leave reset
  // with the pipeline.
  logic unit_rst_n;
  assign unit_rst_n = spine_rst_n & sync_rst_n;

  // The registered control outputs are also held low by the synchronizer, so
  // that no port takes or offers a transfer while rst_n is low, in the cycle in
  // which it falls too, before the next edge resets the units.
  logic [1:0] wr_ready;
  logic       fence_ready_reg;
  logic       flit_valid_reg;
  logic       ack_ready_reg;
  logic       cmpl_valid_reg;
  logic       reg_ack_reg;

  assign wr0_ready = wr_ready[0] & sync_rst_n;
  assign wr1_ready = wr_ready[1] & sync_rst_n;
  assign fence_ready = fence_ready_reg & sync_rst_n;
  assign flit_valid = flit_valid_reg & sync_rst_n;
  assign ack_ready = ack_ready_reg & sync_rst_n;
  assign cmpl_valid = cmpl_valid_reg & sync_rst_n;
  assign reg_ack = reg_ack_reg & sync_rst_n;

  // slice connections
  logic [SLICES-1:0]                 in_valid;
  logic [SLICES-1:0][1:0]            in_kind;
  logic [SLICES-1:0][PAGE_BITS-1:0]  in_page;
  logic [ENTRY_BITS-1:0]             in_entry;
  logic [SLICES-1:0]                 sweep_done;
  logic [SLICES-1:0]                 dir_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] dir_entry;
  logic [SLICES-1:0]                 rb_req;
  logic [1:0]                        rb_addr;
  logic [SLICES-1:0]                 rb_ack;
  logic [SLICES-1:0][31:0]           rb_rdata;
  logic [SLICES-1:0]                 slice_flit_valid;
  logic [SLICES-1:0][255:0]          slice_flit_data;
  logic [SLICES-1:0]                 slice_flit_last;
  logic [SLICES-1:0]                 slice_flit_done;
  logic [SLICES-1:0]                 slice_flit_credit;

  // spine connections
  logic                  fence_push;
  logic [62:0]           push_payload;
  logic                  epoch_retired;
  logic                  dir_issue;
  logic [1:0]            dir_kind;
  logic [1:0]            dir_slice;
  logic                  dir_way;
  logic [SET_BITS-1:0]   dir_set;
  logic [EPOCHS-1:0]     sent_epochs;
  logic [SLICES-1:0]     sent_from;
  logic [4:0]            sent_sharers;
  logic                  sent_invalidate_all;
  logic                  sent_last;
  logic [SLICES-1:0]     done_valid;
  logic [SLICES-1:0][1:0] done_epoch;
  logic                  credit_overflow;
  logic [1:0]            open_epoch;
  logic [2:0]            closed_count;
  logic [EPOCHS-1:0][COUNT_BITS-1:0] outstanding;
  logic                  ack_underflow;
  logic                  ack_not_closed;

  riu_ingress u_ingress (
    .core_clk(core_clk),
    .rst_n(unit_rst_n),
    .sweep_done(sweep_done),
    .wr_valid({wr1_valid, wr0_valid}),
    .wr_page({wr1_data[PAGE_BITS-1:0], wr0_data[PAGE_BITS-1:0]}),
    .wr_ready(wr_ready),
    .fence_valid(fence_valid),
    .fence_payload(fence_data[62:0]),
    .fence_ready(fence_ready_reg),
    .fence_push(fence_push),
    .push_payload(push_payload),
    .epoch_retired(epoch_retired),
    .dir_issue(dir_issue),
    .dir_kind(dir_kind),
    .dir_slice(dir_slice),
    .dir_way(dir_way),
    .dir_set(dir_set),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_page(in_page)
  );

  riu_flit_merge u_flit_merge (
    .core_clk(core_clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .slice_flit_valid(slice_flit_valid),
    .slice_flit_data(slice_flit_data),
    .slice_flit_last(slice_flit_last),
    .slice_flit_done(slice_flit_done),
    .slice_flit_credit(slice_flit_credit),
    .flit_valid(flit_valid_reg),
    .flit_data(flit_data),
    .flit_credit(flit_credit),
    .sent_epochs(sent_epochs),
    .sent_from(sent_from),
    .sent_sharers(sent_sharers),
    .sent_invalidate_all(sent_invalidate_all),
    .sent_last(sent_last),
    .done_valid(done_valid),
    .done_epoch(done_epoch),
    .credit_overflow(credit_overflow)
  );

  riu_fence u_fence (
    .core_clk(core_clk),
    .rst_n(unit_rst_n),
    .sweep_done(sweep_done),
    .fence_push(fence_push),
    .push_payload(push_payload),
    .epoch_retired(epoch_retired),
    .sent_epochs(sent_epochs),
    .sent_from(sent_from),
    .sent_sharers(sent_sharers),
    .sent_invalidate_all(sent_invalidate_all),
    .sent_last(sent_last),
    .done_valid(done_valid),
    .done_epoch(done_epoch),
    .ack_valid(ack_valid),
    .ack_epoch_in(ack_data[ACK_EPOCH_LSB +: 2]),
    .ack_count_in(ack_data[ACK_COUNT_LSB +: COUNT_BITS]),
    .ack_ready(ack_ready_reg),
    .cmpl_valid(cmpl_valid_reg),
    .cmpl_data(cmpl_data),
    .cmpl_ready(cmpl_ready),
    .open_epoch(open_epoch),
    .closed_count(closed_count),
    .outstanding(outstanding),
    .ack_underflow(ack_underflow),
    .ack_not_closed(ack_not_closed)
  );

  riu_regs u_regs (
    .core_clk(core_clk),
    .rst_n(unit_rst_n),
    .sweep_done(sweep_done),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_word(reg_addr[15:2]),
    .reg_wdata(reg_wdata[29:0]),
    .reg_ack(reg_ack_reg),
    .reg_rdata(reg_rdata),
    .open_epoch(open_epoch),
    .closed_count(closed_count),
    .outstanding(outstanding),
    .ack_underflow(ack_underflow),
    .ack_not_closed(ack_not_closed),
    .credit_overflow(credit_overflow),
    .dir_issue(dir_issue),
    .dir_kind(dir_kind),
    .dir_slice(dir_slice),
    .dir_way(dir_way),
    .dir_set(dir_set),
    .dir_entry(in_entry),
    .dir_valid(dir_valid),
    .dir_result(dir_entry),
    .rb_req(rb_req),
    .rb_addr(rb_addr),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata)
  );

  // slices
  riu_slice u_slice0 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .slice_id(2'd0),
    .in_valid(in_valid[0]),
    .in_kind(in_kind[0]),
    .in_page(in_page[0]),
    .in_entry(in_entry),
    .sweep_done(sweep_done[0]),
    .dir_valid(dir_valid[0]),
    .dir_entry(dir_entry[0]),
    .rb_req(rb_req[0]),
    .rb_addr(rb_addr),
    .rb_ack(rb_ack[0]),
    .rb_rdata(rb_rdata[0]),
    .flit_valid(slice_flit_valid[0]),
    .flit_data(slice_flit_data[0]),
    .flit_last(slice_flit_last[0]),
    .flit_done(slice_flit_done[0]),
    .flit_credit(slice_flit_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  riu_slice u_slice1 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .slice_id(2'd1),
    .in_valid(in_valid[1]),
    .in_kind(in_kind[1]),
    .in_page(in_page[1]),
    .in_entry(in_entry),
    .sweep_done(sweep_done[1]),
    .dir_valid(dir_valid[1]),
    .dir_entry(dir_entry[1]),
    .rb_req(rb_req[1]),
    .rb_addr(rb_addr),
    .rb_ack(rb_ack[1]),
    .rb_rdata(rb_rdata[1]),
    .flit_valid(slice_flit_valid[1]),
    .flit_data(slice_flit_data[1]),
    .flit_last(slice_flit_last[1]),
    .flit_done(slice_flit_done[1]),
    .flit_credit(slice_flit_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  riu_slice u_slice2 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .slice_id(2'd2),
    .in_valid(in_valid[2]),
    .in_kind(in_kind[2]),
    .in_page(in_page[2]),
    .in_entry(in_entry),
    .sweep_done(sweep_done[2]),
    .dir_valid(dir_valid[2]),
    .dir_entry(dir_entry[2]),
    .rb_req(rb_req[2]),
    .rb_addr(rb_addr),
    .rb_ack(rb_ack[2]),
    .rb_rdata(rb_rdata[2]),
    .flit_valid(slice_flit_valid[2]),
    .flit_data(slice_flit_data[2]),
    .flit_last(slice_flit_last[2]),
    .flit_done(slice_flit_done[2]),
    .flit_credit(slice_flit_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  riu_slice u_slice3 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .slice_id(2'd3),
    .in_valid(in_valid[3]),
    .in_kind(in_kind[3]),
    .in_page(in_page[3]),
    .in_entry(in_entry),
    .sweep_done(sweep_done[3]),
    .dir_valid(dir_valid[3]),
    .dir_entry(dir_entry[3]),
    .rb_req(rb_req[3]),
    .rb_addr(rb_addr),
    .rb_ack(rb_ack[3]),
    .rb_rdata(rb_rdata[3]),
    .flit_valid(slice_flit_valid[3]),
    .flit_data(slice_flit_data[3]),
    .flit_last(slice_flit_last[3]),
    .flit_done(slice_flit_done[3]),
    .flit_credit(slice_flit_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Spine chains are stitched in layout, so their outputs are tied low here.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
