// Checker of the slice-to-spine flit interface, bound to every riu_slice.
module riu_flit_checker (
  input logic         core_clk,
  input logic         rst_n,
  input logic [1:0]   slice_id,
  input logic         in_valid,
  input logic [1:0]   in_kind,
  input logic         flit_valid,
  input logic [255:0] flit_data,
  input logic         flit_last,
  input logic         flit_done,
  input logic         flit_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICE_CREDITS = 6;
  localparam int PAGE_BITS = 38;
  localparam int PAGE_SLOTS = 6;
  localparam int FIRST_SLOT = 24;
  localparam logic [1:0] FENCE_MARKER = 2'd1;
  localparam int MAX_REPORTS = 8;

  // The slice registers rst_n before its logic sees it, so its outputs are
  // clean only after two edges with rst_n low.
  localparam int RESET_EDGES = 2;

  string slice_name = "";
  int cycle = 0;  // rising edges since the start of the run
  int reports = 0;
  int low_edges = 0;
  bit reset_done = 1'b0;
  bit armed = 1'b0;

  // credit and epoch state
  int credits = 0;
  int outstanding = 0;
  bit pulse_last = 1'b0;
  bit pulse_before = 1'b0;
  int closed = 0;
  logic [1:0] epoch = '0;
  int epoch_flits = 0;

  initial begin
    slice_name = $sformatf("%m");
    for (int index = slice_name.len() - 1; index > 0; index--) begin
      if (slice_name[index] == ".") begin
        slice_name = slice_name.substr(0, index - 1);
        break;
      end
    end
  end

  function automatic void violation(string field, string detail);
    if (reports < MAX_REPORTS)
      $error("flit checker: %s cycle %0d (%0.3f ns): %s: %s", slice_name, cycle, $realtime, field, detail);
    reports++;
  endfunction

  function automatic logic [1:0] slice_of(logic [PAGE_BITS-1:0] page);
    logic [1:0] fold;
    fold = 2'b00;
    for (int index = 0; index < PAGE_BITS; index += 2) begin
      fold[0] ^= page[index];
      fold[1] ^= page[index+1];
    end
    return fold;
  endfunction

  function automatic logic [PAGE_BITS-1:0] slot_page(int slot);
    return flit_data[FIRST_SLOT + PAGE_BITS * slot +: PAGE_BITS];
  endfunction

  function automatic void finish_epoch();
    epoch = epoch + 2'd1;
    closed--;
    epoch_flits = 0;
  endfunction

  // done marker
  function automatic void check_marker();
    if (closed == 0)
      violation("flit_done", "done marker with no closed epoch waiting");
    if ($isunknown(flit_data[2:1]))
      violation("flit_data[2:1]", "epoch of the done marker is unknown");
    else if (flit_data[2:1] != epoch)
      violation("flit_data[2:1]", $sformatf("done marker for epoch %0d, the slice is draining epoch %0d", flit_data[2:1], epoch));
    if (epoch_flits != 0)
      violation("flit_done", $sformatf("done marker after %0d flits of epoch %0d", epoch_flits, epoch));
    finish_epoch();
  endfunction

  // flit fields
  function automatic void check_flit();
    int count;
    logic [PAGE_BITS-1:0] page;

    if ($isunknown(flit_data)) begin
      violation("flit_data", "unknown bits in a flit");
      return;
    end
    if (closed == 0)
      violation("flit_valid", "flit with no closed epoch waiting");
    if (flit_data[2:1] != epoch)
      violation("flit_data[2:1] epoch", $sformatf("%0d, the slice is draining epoch %0d", flit_data[2:1], epoch));
    if (flit_data[4:3] != slice_id)
      violation("flit_data[4:3] slice", $sformatf("%0d, slice_id is %0d", flit_data[4:3], slice_id));
    if (flit_data[255:252] != '0)
      violation("flit_data[255:252]", $sformatf("reserved bits are 'h%h", flit_data[255:252]));

    count = int'(flit_data[7:5]);
    if (flit_data[0]) begin
      if (count != 0)
        violation("flit_data[7:5] page count", $sformatf("%0d in an invalidate-all flit", count));
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        if (slot_page(slot) != '0)
          violation($sformatf("page slot %0d", slot), $sformatf("'h%h in an invalidate-all flit", slot_page(slot)));
      end
      if (epoch_flits != 0)
        violation("flit_data[0] type", $sformatf("invalidate-all after %0d page-list flits of epoch %0d", epoch_flits, epoch));
      if (!flit_last)
        violation("flit_last", "invalidate-all flit not marked last");
    end else begin
      if (count == 0 || count > PAGE_SLOTS)
        violation("flit_data[7:5] page count", $sformatf("%0d in a page-list flit", count));
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        page = slot_page(slot);
        if (slot >= count && page != '0)
          violation($sformatf("page slot %0d", slot), $sformatf("'h%h beyond a page count of %0d", page, count));
        if (slot < count && slice_of(page) != slice_id)
          violation($sformatf("page slot %0d", slot), $sformatf("page 'h%h belongs to slice %0d", page, slice_of(page)));
      end
    end

    epoch_flits++;
    if (flit_last)
      finish_epoch();
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    // reset
    if (rst_n !== 1'b1) begin
      armed = 1'b0;
      low_edges = (rst_n === 1'b0) ? low_edges + 1 : 0;
      if (low_edges >= RESET_EDGES)
        reset_done = 1'b1;
    end else if (reset_done) begin
      low_edges = 0;
      if (!armed) begin
        armed = 1'b1;
        credits = SLICE_CREDITS;
        outstanding = 0;
        pulse_last = 1'b0;
        pulse_before = 1'b0;
        closed = 0;
        epoch = '0;
        epoch_flits = 0;
      end
    end

    if (armed) begin
      if ($isunknown({flit_valid, flit_done, flit_credit, in_valid})) begin
        violation("control", $sformatf("flit_valid %b flit_done %b flit_credit %b in_valid %b",
                                       flit_valid, flit_done, flit_credit, in_valid));
      end else begin
        // A credit pulse is registered at the slice's input and its flit at
        // the output, so the earliest flit that can spend it is two cycles on.
        credits += int'(pulse_before);
        pulse_before = pulse_last;
        pulse_last = flit_credit;

        if (flit_credit) begin
          if (outstanding == 0)
            violation("flit_credit", "credit returned with no flit or done marker outstanding");
          else
            outstanding--;
        end

        if (flit_valid || flit_done) begin
          if (credits == 0)
            violation(flit_done ? "flit_done" : "flit_valid", "sent without a credit");
          else
            credits--;
          outstanding++;
        end

        // A done marker may come with flit_valid high. It carries no flit.
        if (flit_done)
          check_marker();
        else if (flit_valid)
          check_flit();

        if (in_valid && in_kind === FENCE_MARKER)
          closed++;
      end
    end
  end

endmodule

bind riu_slice riu_flit_checker u_flit_checker (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .slice_id(slice_id),
  .in_valid(in_valid),
  .in_kind(in_kind),
  .flit_valid(flit_valid),
  .flit_data(flit_data),
  .flit_last(flit_last),
  .flit_done(flit_done),
  .flit_credit(flit_credit)
);
