// One slice of the unit: directory lookup, repeat filter, write-sets and drain.
// Items enter through the input register (E2) and move one stage a cycle with
// no stall: the directory is read in E2 and compared in E3, the repeat filter
// decides in E3, and in E4 a write is logged, counted as a miss or dropped, so
// a logged write is in its write-set at the end of E5. Every port is registered
// inside the slice.
module riu_slice
  import riu_pkg::*;
#(
  parameter int FILTER_DEPTH = 48
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic [1:0]              slice_id,

  // item stream
  input  logic                    in_valid,
  input  logic [1:0]              in_kind,
  input  logic [PAGE_BITS-1:0]    in_page,
  input  logic [ENTRY_BITS-1:0]   in_entry,

  // directory
  output logic                    sweep_done,
  output logic                    dir_valid,
  output logic [ENTRY_BITS-1:0]   dir_entry,

  // counter read
  input  logic                    rb_req,
  input  logic [1:0]              rb_addr,
  output logic                    rb_ack,
  output logic [31:0]             rb_rdata,

  // flits
  output logic                    flit_valid,
  output logic [255:0]            flit_data,
  output logic                    flit_last,
  output logic                    flit_done,
  input  logic                    flit_credit,

  // scan
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // port registers
  logic                   reset_n_q;
  logic [1:0]             slice_id_q;
  logic                   flit_credit_q;
  logic                   rb_req_q;
  logic [1:0]             rb_addr_q;
  logic                   rb_ack_q;
  logic [31:0]            rb_rdata_q;

  // pipeline
  logic                   e2_valid_q;
  logic [1:0]             e2_kind_q;
  logic [PAGE_BITS-1:0]   e2_page_q;
  logic [ENTRY_BITS-1:0]  e2_entry_q;
  logic                   e3_valid_q;
  logic [1:0]             e3_kind_q;
  logic [PAGE_BITS-1:0]   e3_page_q;
  logic                   e4_valid_q;
  logic [1:0]             e4_kind_q;
  logic [PAGE_BITS-1:0]   e4_page_q;

  logic                   e2_advance;
  logic                   e3_write;
  logic                   e4_write;
  logic                   e4_fence;
  logic                   e4_clear;
  logic                   e4_repeat;
  logic                   e4_hit;
  logic [MASK_BITS-1:0]   e4_mask;
  logic                   e4_log;
  logic                   e5_repeat_q;
  logic                   e5_miss_q;
  logic                   e5_logged;
  logic                   e5_overflowed;

  // counters: 0 logged, 1 misses, 2 repeats, 3 overflows
  logic [3:0]             count_event;
  logic [3:0][15:0]       count_low_q;
  logic [3:0][15:0]       count_high_q;
  logic [3:0]             count_low_full_q;

  // write-set and drain
  logic                   epoch_closed;
  logic [EPOCHS-1:0][8:0] epoch_count;
  logic [EPOCHS-1:0]      epoch_overflow;
  logic [EPOCHS-1:0][MASK_BITS-1:0] epoch_union;
  logic                   read_enable;
  logic [1:0]             read_epoch;
  logic [7:0]             read_address;
  logic [WS_VALID_BIT:0]  read_data;
  logic                   sweep_finished;

  // Input registers. The reset is registered like every other port, so the
  // slice leaves reset one cycle after its port does.
  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
    slice_id_q <= slice_id;
    e2_kind_q <= in_kind;
    e2_page_q <= in_page;
    e2_entry_q <= in_entry;
    rb_addr_q <= rb_addr;
  end

  // items are taken only after the sweep
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      e2_valid_q <= 1'b0;
      rb_req_q <= 1'b0;
      flit_credit_q <= 1'b0;
    end else begin
      e2_valid_q <= in_valid & sweep_finished;
      rb_req_q <= rb_req;
      flit_credit_q <= flit_credit;
    end
  end

  // E3 and E4 stage registers
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      e3_valid_q <= 1'b0;
      e4_valid_q <= 1'b0;
    end else begin
      e3_valid_q <= e2_valid_q;
      e4_valid_q <= e3_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    e3_kind_q <= e2_kind_q;
    e3_page_q <= e2_page_q;
    e4_kind_q <= e3_kind_q;
    e4_page_q <= e3_page_q;
  end

  assign e2_advance = e2_valid_q & ((e2_kind_q == ITEM_FENCE) | (e2_kind_q == ITEM_DIR_WRITE));
  assign e3_write = e3_valid_q & (e3_kind_q == ITEM_WRITE);
  assign e4_write = e4_valid_q & (e4_kind_q == ITEM_WRITE);
  assign e4_fence = e4_valid_q & (e4_kind_q == ITEM_FENCE);
  assign e4_clear = e4_valid_q & ((e4_kind_q == ITEM_FENCE) | (e4_kind_q == ITEM_DIR_WRITE));

  // directory
  riu_directory u_directory (
    .clk(core_clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .access_valid(e2_valid_q),
    .access_kind(e2_kind_q),
    .access_page(e2_page_q),
    .access_entry(e2_entry_q),
    .compare_valid(e3_valid_q),
    .compare_kind(e3_kind_q),
    .compare_page(e3_page_q),
    .lookup_hit(e4_hit),
    .lookup_mask(e4_mask),
    .sweep_finished(sweep_finished),
    .sweep_done(sweep_done),
    .dir_valid(dir_valid),
    .dir_entry(dir_entry)
  );

  // repeat filter
  riu_filter #(
    .DEPTH(FILTER_DEPTH)
  ) u_filter (
    .clk(core_clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .lookup_advance(e2_advance),
    .lookup_page(e2_page_q),
    .decide_write(e3_write),
    .decide_page(e3_page_q),
    .insert_write(e4_write),
    .insert_clear(e4_clear),
    .insert_page(e4_page_q),
    .insert_repeat(e4_repeat)
  );

  // E4 outcome: repeat first, then miss, then log
  assign e4_log = e4_write & ~e4_repeat & e4_hit;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      e5_repeat_q <= 1'b0;
      e5_miss_q <= 1'b0;
    end else begin
      e5_repeat_q <= e4_write & e4_repeat;
      e5_miss_q <= e4_write & ~e4_repeat & ~e4_hit;
    end
  end

  // write-sets
  riu_writeset u_writeset (
    .clk(core_clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .log_write(e4_log),
    .close_epoch(e4_fence),
    .log_page(e4_page_q),
    .log_mask(e4_mask),
    .logged(e5_logged),
    .overflowed(e5_overflowed),
    .epoch_closed(epoch_closed),
    .epoch_count(epoch_count),
    .epoch_overflow(epoch_overflow),
    .epoch_union(epoch_union),
    .read_enable(read_enable),
    .read_epoch(read_epoch),
    .read_address(read_address),
    .read_data(read_data)
  );

  // drain and flit output
  riu_drain u_drain (
    .clk(core_clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .slice_id(slice_id_q),
    .epoch_closed(epoch_closed),
    .epoch_count(epoch_count),
    .epoch_overflow(epoch_overflow),
    .epoch_union(epoch_union),
    .read_enable(read_enable),
    .read_epoch(read_epoch),
    .read_address(read_address),
    .read_data(read_data),
    .flit_credit(flit_credit_q),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_last(flit_last),
    .flit_done(flit_done)
  );

  // counters, updated at the end of E5
  assign count_event[0] = e5_logged;
  assign count_event[1] = e5_miss_q;
  assign count_event[2] = e5_repeat_q;
  assign count_event[3] = e5_overflowed;

  // Each counter is split in 16-bit halves to keep the carry chain short at
  // the slow corner. The high half steps on a registered all-ones flag of the
  // low half, so the value stays exact in every cycle.
  always_ff @(posedge core_clk) begin
    for (int counter = 0; counter < 4; counter++) begin
      if (!reset_n_q) begin
        count_low_q[counter] <= '0;
        count_high_q[counter] <= '0;
        count_low_full_q[counter] <= 1'b0;
      end else if (count_event[counter]) begin
        count_low_q[counter] <= count_low_q[counter] + 1'b1;
        count_low_full_q[counter] <= count_low_q[counter] == 16'hfffe;
        if (count_low_full_q[counter]) begin
          count_high_q[counter] <= count_high_q[counter] + 1'b1;
        end
      end
    end
  end

  // counter read
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      rb_ack_q <= 1'b0;
    end else begin
      rb_ack_q <= rb_req_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rb_req_q) begin
      rb_rdata_q <= {count_high_q[rb_addr_q], count_low_q[rb_addr_q]};
    end
  end

  assign rb_ack = rb_ack_q;
  assign rb_rdata = rb_rdata_q;

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
