// Drain of the closed epochs and the flit packer.
// Closed epochs are taken oldest first. An overflowed epoch sends one
// invalidate-all flit, an empty one a done marker, and any other is read one
// entry a cycle into a two-entry queue whose head is packed into four open
// flits keyed by sharer mask. A flit that reaches six pages, or the oldest one
// when a new mask finds all four open, is sent as the page is packed, and the
// open flits left at the end of the epoch are sent oldest first.
module riu_drain
  import riu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [1:0]                        slice_id,

  // epochs from the write-set
  input  logic                              epoch_closed,
  input  logic [EPOCHS-1:0][8:0]            epoch_count,
  input  logic [EPOCHS-1:0]                 epoch_overflow,
  input  logic [EPOCHS-1:0][MASK_BITS-1:0]  epoch_union,

  // write-set read port
  output logic                              read_enable,
  output logic [1:0]                        read_epoch,
  output logic [7:0]                        read_address,
  input  logic [WS_VALID_BIT:0]             read_data,

  // flit port
  input  logic                              flit_credit,
  output logic                              flit_valid,
  output logic [255:0]                      flit_data,
  output logic                              flit_last,
  output logic                              flit_done
);

  localparam int SLOTS = PAGES_PER_FLIT - 1;
  localparam int CREDIT_BITS = $clog2(SLICE_CREDITS + 1);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_FLUSH
  } drain_state_t;

  drain_state_t state_q;
  logic [2:0]   pending_q;
  logic [1:0]   epoch_q;
  logic [8:0]   read_pointer_q;
  logic [8:0]   read_total_q;
  logic         inflight_q;
  logic         inflight_last_q;
  logic [CREDIT_BITS-1:0] credits_q;
  logic         credit_ok;

  // current epoch
  logic         epoch_pending;
  logic [8:0]   current_count;
  logic         current_overflow;
  logic         send_overflow;
  logic         send_marker;
  logic         start_read;

  // read queue
  logic [1:0]                  queue_valid_q;
  logic [1:0][PAGE_BITS-1:0]   queue_page_q;
  logic [1:0][MASK_BITS-1:0]   queue_mask_q;
  logic [1:0]                  queue_last_q;
  logic [1:0]                  occupancy;
  logic                        issue;
  logic                        pack_head;
  logic [PAGE_BITS-1:0]        arrive_page;
  logic [MASK_BITS-1:0]        arrive_mask;

  // open flits
  logic [OPEN_FLITS-1:0]                  open_q;
  logic [OPEN_FLITS-1:0][MASK_BITS-1:0]   open_mask_q;
  logic [OPEN_FLITS-1:0][2:0]             open_count_q;
  logic [OPEN_FLITS-1:0][OPEN_FLITS-1:0]  older_q;
  logic [OPEN_FLITS-1:0][SLOTS-1:0][PAGE_BITS-1:0] slot_page;
  logic [OPEN_FLITS-1:0][SLOTS-1:0]       slot_load;
  logic [OPEN_FLITS-1:0][SLOTS-1:0]       slot_clock;

  // packing decision
  logic [PAGE_BITS-1:0]   page;
  logic [MASK_BITS-1:0]   mask;
  logic                   page_last;
  logic [OPEN_FLITS-1:0]  match;
  logic [OPEN_FLITS-1:0]  match_q;
  logic [OPEN_FLITS-1:0]  next_match;
  logic [OPEN_FLITS-1:0]  compare_second;
  logic [OPEN_FLITS-1:0]  compare_arrive;
  logic                   same_second;
  logic                   same_arrive;
  logic                   take_second;
  logic                   take_arrive;
  logic [OPEN_FLITS-1:0]  full;
  logic [OPEN_FLITS-1:0]  oldest;
  logic [OPEN_FLITS-1:0]  first_free;
  logic                   hit;
  logic                   hit_full;
  logic                   any_free;
  logic                   pack_append;
  logic                   pack_full;
  logic                   pack_new;
  logic                   pack_evict;
  logic [OPEN_FLITS-1:0]  open_target;
  logic [OPEN_FLITS-1:0]  close_target;
  logic [OPEN_FLITS-1:0]  open_after;
  logic                   page_send;
  logic                   page_finish;
  logic                   page_flush;
  logic                   flush_send;
  logic                   flush_last;
  logic                   send;
  logic                   epoch_done;

  // flit assembly
  logic [OPEN_FLITS-1:0]  select;
  logic [MASK_BITS-1:0]   select_mask;
  logic [2:0]             select_count;
  logic [SLOTS-1:0][PAGE_BITS-1:0] select_page;
  logic [2:0]             list_count;
  logic [255:0]           next_data;

  logic                   flit_valid_q;
  logic                   flit_last_q;
  logic                   flit_done_q;
  logic [255:0]           flit_data_q;

  // credits
  assign credit_ok = (credits_q != '0) | flit_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_BITS'(SLICE_CREDITS);
    end else begin
      credits_q <= credits_q + CREDIT_BITS'(flit_credit) - CREDIT_BITS'(send);
    end
  end

  // epoch selection
  assign epoch_pending = pending_q != '0;
  assign current_count = epoch_count[epoch_q];
  assign current_overflow = epoch_overflow[epoch_q];
  assign send_overflow = (state_q == STATE_IDLE) & epoch_pending & current_overflow & credit_ok;
  assign send_marker = (state_q == STATE_IDLE) & epoch_pending & ~current_overflow & (current_count == '0) & credit_ok;
  assign start_read = (state_q == STATE_IDLE) & epoch_pending & ~current_overflow & (current_count != '0);

  // Entry reads, one a cycle while the queue has room. The head is packed only
  // with a credit at hand, even when its page sends nothing, so the stall does
  // not wait for the packing result.
  assign occupancy = {1'b0, queue_valid_q[0]} + {1'b0, queue_valid_q[1]} + {1'b0, inflight_q};
  assign pack_head = (state_q == STATE_READ) & queue_valid_q[0] & credit_ok;
  assign issue = (state_q == STATE_READ) & (read_pointer_q != read_total_q) & (occupancy < 2'(2) + 2'(pack_head));

  assign read_enable = issue;
  assign read_epoch = epoch_q;
  assign read_address = read_pointer_q[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_pointer_q <= '0;
      read_total_q <= current_count;
    end else if (issue) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
    inflight_last_q <= (read_pointer_q + 1'b1) == read_total_q;
  end

  // read queue
  assign arrive_page = read_data[WS_PAGE_LSB +: PAGE_BITS];
  assign arrive_mask = read_data[WS_MASK_LSB +: MASK_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else if (pack_head) begin
      queue_valid_q[0] <= queue_valid_q[1] | inflight_q;
      queue_valid_q[1] <= queue_valid_q[1] & inflight_q;
    end else begin
      queue_valid_q[0] <= queue_valid_q[0] | inflight_q;
      queue_valid_q[1] <= queue_valid_q[1] | (queue_valid_q[0] & inflight_q);
    end
  end

  always_ff @(posedge clk) begin
    if (take_second) begin
      queue_page_q[0] <= queue_page_q[1];
      queue_mask_q[0] <= queue_mask_q[1];
      queue_last_q[0] <= queue_last_q[1];
    end else if (inflight_q & (pack_head | ~queue_valid_q[0])) begin
      queue_page_q[0] <= arrive_page;
      queue_mask_q[0] <= arrive_mask;
      queue_last_q[0] <= inflight_last_q;
    end
    if (inflight_q & (pack_head ? queue_valid_q[1] : queue_valid_q[0])) begin
      queue_page_q[1] <= arrive_page;
      queue_mask_q[1] <= arrive_mask;
      queue_last_q[1] <= inflight_last_q;
    end
  end

  // packing of the queue head
  assign page = queue_page_q[0];
  assign mask = queue_mask_q[0];
  assign page_last = queue_last_q[0];

  // The open-flit match of the head is registered a cycle ahead. The next
  // head is compared against the open masks as they are, and the slots that
  // this cycle's page opens or closes are patched in.
  for (genvar flit = 0; flit < OPEN_FLITS; flit++) begin : g_match
    assign compare_second[flit] = open_q[flit] & (open_mask_q[flit] == queue_mask_q[1]);
    assign compare_arrive[flit] = open_q[flit] & (open_mask_q[flit] == arrive_mask);
    assign full[flit] = open_count_q[flit] == 3'(SLOTS);
  end

  assign same_second = queue_mask_q[1] == mask;
  assign same_arrive = arrive_mask == mask;
  assign take_second = pack_head & queue_valid_q[1];
  assign take_arrive = inflight_q & (pack_head ? ~queue_valid_q[1] : ~queue_valid_q[0]);

  always_comb begin
    if (take_second) begin
      next_match = (compare_second & ~close_target & ~open_target) | (open_target & {OPEN_FLITS{same_second}});
    end else if (take_arrive & pack_head) begin
      next_match = (compare_arrive & ~close_target & ~open_target) | (open_target & {OPEN_FLITS{same_arrive}});
    end else if (take_arrive) begin
      next_match = compare_arrive;
    end else begin
      next_match = match_q;
    end
  end

  always_ff @(posedge clk) begin
    match_q <= next_match;
  end

  assign match = match_q;

  always_comb begin
    for (int flit = 0; flit < OPEN_FLITS; flit++) begin
      oldest[flit] = open_q[flit];
      for (int other = 0; other < OPEN_FLITS; other++) begin
        if (other != flit) begin
          oldest[flit] = oldest[flit] & (~open_q[other] | older_q[flit][other]);
        end
      end
    end
  end

  always_comb begin
    first_free = '0;
    for (int flit = OPEN_FLITS - 1; flit >= 0; flit--) begin
      if (!open_q[flit]) begin
        first_free = '0;
        first_free[flit] = 1'b1;
      end
    end
  end

  assign hit = |match;
  assign hit_full = |(match & full);
  assign any_free = ~&open_q;
  assign pack_append = pack_head & hit & ~hit_full;
  assign pack_full = pack_head & hit_full;
  assign pack_new = pack_head & ~hit & any_free;
  assign pack_evict = pack_head & ~hit & ~any_free;

  assign open_target = pack_new ? first_free : (pack_evict ? oldest : '0);
  assign close_target = pack_full ? match : '0;
  assign open_after = (open_q & ~close_target) | open_target;
  assign page_send = pack_full | pack_evict;
  assign page_finish = pack_head & page_last & (open_after == '0);
  assign page_flush = pack_head & page_last & (open_after != '0);

  assign flush_send = (state_q == STATE_FLUSH) & credit_ok;
  assign flush_last = (open_q & ~oldest) == '0;

  assign send = send_overflow | send_marker | page_send | flush_send;
  assign epoch_done = send_overflow | send_marker | page_finish | (flush_send & flush_last);

  // drain state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      pending_q <= '0;
      epoch_q <= '0;
    end else begin
      pending_q <= pending_q + 3'(epoch_closed) - 3'(epoch_done);
      if (epoch_done) begin
        epoch_q <= epoch_q + 1'b1;
      end
      case (state_q)
        STATE_IDLE: begin
          if (start_read) begin
            state_q <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (page_finish) begin
            state_q <= STATE_IDLE;
          end else if (page_flush) begin
            state_q <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (flush_send & flush_last) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // open flit headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
    end else if (flush_send) begin
      open_q <= open_q & ~oldest;
    end else begin
      open_q <= open_after;
    end
  end

  always_ff @(posedge clk) begin
    for (int flit = 0; flit < OPEN_FLITS; flit++) begin
      if (open_target[flit]) begin
        open_mask_q[flit] <= mask;
        open_count_q[flit] <= 3'd1;
        for (int other = 0; other < OPEN_FLITS; other++) begin
          older_q[flit][other] <= 1'b0;
          if (other != flit) begin
            older_q[other][flit] <= 1'b1;
          end
        end
      end else if (pack_append & match[flit]) begin
        open_count_q[flit] <= open_count_q[flit] + 1'b1;
      end
    end
  end

  // page slots, each behind its own clock gate
  for (genvar flit = 0; flit < OPEN_FLITS; flit++) begin : g_flit
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (slot == 0) begin : g_first
        assign slot_load[flit][slot] = open_target[flit];
      end else begin : g_next
        assign slot_load[flit][slot] = pack_append & match[flit] & (open_count_q[flit] == 3'(slot));
      end

      riu_clock_gate u_gate (
        .clk(clk),
        .enable(slot_load[flit][slot]),
        .test_enable(scan_en),
        .gated_clk(slot_clock[flit][slot])
      );

      logic [PAGE_BITS-1:0] stored_page_q;

      always_ff @(posedge slot_clock[flit][slot]) begin
        stored_page_q <= page;
      end

      assign slot_page[flit][slot] = stored_page_q;
    end
  end

  // flit assembly
  assign select = pack_full ? match : oldest;

  always_comb begin
    select_mask = '0;
    select_count = '0;
    select_page = '0;
    for (int flit = 0; flit < OPEN_FLITS; flit++) begin
      if (select[flit]) begin
        select_mask = select_mask | open_mask_q[flit];
        select_count = select_count | open_count_q[flit];
        select_page = select_page | slot_page[flit];
      end
    end
  end

  assign list_count = pack_full ? 3'(PAGES_PER_FLIT) : select_count;

  always_comb begin
    next_data = '0;
    next_data[FLIT_EPOCH_LSB +: 2] = epoch_q;
    next_data[FLIT_SLICE_LSB +: 2] = slice_id;
    if (send_overflow) begin
      next_data[FLIT_TYPE_BIT] = 1'b1;
      next_data[FLIT_MASK_LSB +: MASK_BITS] = epoch_union[epoch_q];
    end else if (page_send | flush_send) begin
      next_data[FLIT_COUNT_LSB +: 3] = list_count;
      next_data[FLIT_MASK_LSB +: MASK_BITS] = select_mask;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (3'(slot) < list_count) begin
          next_data[FLIT_PAGE_LSB + PAGE_BITS * slot +: PAGE_BITS] = select_page[slot];
        end
      end
      if (pack_full) begin
        next_data[FLIT_PAGE_LSB + PAGE_BITS * SLOTS +: PAGE_BITS] = page;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid_q <= 1'b0;
      flit_last_q <= 1'b0;
      flit_done_q <= 1'b0;
    end else begin
      flit_valid_q <= send;
      flit_last_q <= epoch_done;
      flit_done_q <= send_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      flit_data_q <= next_data;
    end
  end

  assign flit_valid = flit_valid_q;
  assign flit_data = flit_data_q;
  assign flit_last = flit_last_q;
  assign flit_done = flit_done_q;

endmodule
