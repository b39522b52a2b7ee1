// Reset entry in mid-traffic: no transfer is taken behind a port while the port is in reset
module reset_entry_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import riu_pkg::*;

  localparam realtime PERIOD = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_EDGES = 2;
  localparam int OFFSETS = 8;
  localparam int SWEEP_LIMIT = 400;
  localparam int TRIGGER_LIMIT = 4000;
  localparam int RUN_LIMIT = 200000;
  localparam int SETTLE_CYCLES = 8;
  localparam int HIT_EDGES = 2;

  // handshakes
  localparam int HANDSHAKES = 8;
  localparam int WR0 = 0;
  localparam int WR1 = 1;
  localparam int FENCE = 2;
  localparam int ACK = 3;
  localparam int CMPL = 4;
  localparam int REG = 5;
  localparam int FLIT = 6;
  localparam int CREDIT = 7;
  string names [HANDSHAKES] = '{"wr0", "wr1", "fence", "ack", "cmpl", "reg", "flit", "credit"};

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ERROR = 16'h0008;
  localparam logic [15:0] REG_OUTSTANDING = 16'h0010;
  localparam logic [15:0] REG_ENTRY_LO = 16'h0020;
  localparam logic [15:0] REG_ENTRY_HI = 16'h0024;
  localparam logic [15:0] REG_DIR_CMD = 16'h0028;
  localparam logic [15:0] REG_LOGGED = 16'h0100;

  // ports
  logic                   core_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   wr0_valid = 1'b0;
  logic [127:0]           wr0_data = '0;
  logic                   wr0_ready;
  logic                   wr1_valid = 1'b0;
  logic [127:0]           wr1_data = '0;
  logic                   wr1_ready;
  logic                   fence_valid = 1'b0;
  logic [63:0]            fence_data = '0;
  logic                   fence_ready;
  logic                   flit_valid;
  logic [255:0]           flit_data;
  logic                   flit_credit = 1'b0;
  logic                   ack_valid = 1'b0;
  logic [63:0]            ack_data = '0;
  logic                   ack_ready;
  logic                   cmpl_valid;
  logic [63:0]            cmpl_data;
  logic                   cmpl_ready = 1'b0;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  riu_top dut (.*);

  always #(PERIOD / 2) core_clk = ~core_clk;

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  // Port view of reset, from the interface alone: in reset from the fall of
  // rst_n until the synchronizer's second rising edge with rst_n high.
  bit         port_reset = 1'b1;
  int         high_edges = 0;
  int         edges_since_fall = 0;
  int         edges_since_rise = 0;
  realtime    fall_time = 0;

  always @(negedge rst_n) begin
    port_reset = 1'b1;
    high_edges = 0;
    edges_since_fall = 0;
    fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    edges_since_rise = 0;
  end

  // What the logic behind each port takes, and what the port shows. A take
  // counts only while the unit's own reset input is high: at the first edge of
  // its reset, valid and the old ready can both be high, and the reset wins.
  logic [HANDSHAKES-1:0] taken;
  logic [HANDSHAKES-1:0] shown;
  logic [HANDSHAKES-1:0] offered;

  assign taken[WR0] = dut.u_ingress.wr_take[0] & dut.u_ingress.rst_n;
  assign taken[WR1] = dut.u_ingress.wr_take[1] & dut.u_ingress.rst_n;
  assign taken[FENCE] = dut.u_ingress.fence_take & dut.u_ingress.rst_n;
  assign taken[ACK] = dut.u_fence.ack_valid & dut.u_fence.ack_ready & dut.u_fence.rst_n;
  assign taken[CMPL] = dut.u_fence.cmpl_valid & dut.u_fence.cmpl_ready & dut.u_fence.rst_n;
  assign taken[REG] = dut.u_regs.reg_req & dut.u_regs.idle & dut.u_regs.rst_n;
  assign taken[FLIT] = (dut.u_fence.sent_epochs != '0) & dut.u_fence.rst_n;
  assign taken[CREDIT] = dut.u_flit_merge.flit_credit & dut.u_flit_merge.rst_n;

  assign shown[WR0] = wr0_valid & wr0_ready;
  assign shown[WR1] = wr1_valid & wr1_ready;
  assign shown[FENCE] = fence_valid & fence_ready;
  assign shown[ACK] = ack_valid & ack_ready;
  assign shown[CMPL] = cmpl_valid & cmpl_ready;
  assign shown[REG] = reg_ack;
  assign shown[FLIT] = flit_valid;
  assign shown[CREDIT] = flit_credit;

  assign offered[WR0] = wr0_valid;
  assign offered[WR1] = wr1_valid;
  assign offered[FENCE] = fence_valid;
  assign offered[ACK] = ack_valid;
  assign offered[CMPL] = dut.u_fence.cmpl_valid;
  assign offered[REG] = reg_req;
  assign offered[FLIT] = dut.u_fence.sent_epochs != '0;
  assign offered[CREDIT] = flit_credit;

  // tallies
  bit checking = 1'b0;
  int entry = -1;
  int entry_target = 0;
  int entry_offset = 0;
  int errors = 0;
  int transfers [HANDSHAKES];
  int hit_entries [HANDSHAKES];
  int mismatches [HANDSHAKES];
  int failed_entries [HANDSHAKES];
  int mismatch_at_edge [HANDSHAKES][4];
  bit entry_hit [HANDSHAKES];
  bit entry_failed [HANDSHAKES];
  bit failed_at_offset [HANDSHAKES][OFFSETS];
  int first_register_take [2] = '{-1, -1};
  bit register_take_seen = 1'b1;
  int sweep_cycles [2] = '{-1, -1};

  function automatic void report(input int handshake, input string what);
    string where;
    where = $sformatf("cycle %0d, edge %0d after rst_n fell, %.2f cycles after the fall", cycle,
                      edges_since_fall, ($realtime - fall_time) / PERIOD);
    $error("reset_entry: %s %s at %s (entry %0d, fall in cycle %0d of a transfer on %s)",
           names[handshake], what, where, entry, entry_offset, names[entry_target]);
    mismatches[handshake]++;
    mismatch_at_edge[handshake][edges_since_fall > 3 ? 3 : edges_since_fall]++;
    entry_failed[handshake] = 1'b1;
  endfunction

  function automatic void close_entry();
    for (int handshake = 0; handshake < HANDSHAKES; handshake++) begin
      hit_entries[handshake] += int'(entry_hit[handshake]);
      failed_entries[handshake] += int'(entry_failed[handshake]);
      if (entry_target == handshake && entry_failed[handshake]) begin
        failed_at_offset[handshake][entry_offset] = 1'b1;
      end
      entry_hit[handshake] = 1'b0;
      entry_failed[handshake] = 1'b0;
    end
  endfunction

  // Checks at every rising edge, on the values sampled by it. The port model
  // moves only after the checks, because the edge that releases the
  // synchronizer still samples the port in reset.
  always @(posedge core_clk) begin
    if (port_reset) begin
      edges_since_fall++;
    end
    edges_since_rise++;

    if (checking) begin
      if ($isunknown({taken, shown})) begin
        errors++;
        $error("reset_entry: unknown handshake sample at cycle %0d: taken %b, shown %b", cycle, taken, shown);
      end
      for (int handshake = 0; handshake < HANDSHAKES; handshake++) begin
        if (handshake == REG) begin
          if (taken[REG] && port_reset) begin
            report(REG, "request taken inside while the port is in reset");
          end
        end else if (handshake == CREDIT) begin
          if (taken[CREDIT] && port_reset) begin
            report(CREDIT, "sampled inside while the port is in reset");
          end else if (shown[CREDIT] && !port_reset && !taken[CREDIT]) begin
            report(CREDIT, "at the port out of reset but not sampled inside");
          end
        end else if (shown[handshake] && port_reset) begin
          report(handshake, "shown at the port in reset");
        end else if (taken[handshake] && !shown[handshake]) begin
          report(handshake, "taken inside but not at the port");
        end else if (shown[handshake] && !taken[handshake]) begin
          report(handshake, "shown at the port but not taken inside");
        end

        if (port_reset && edges_since_fall <= HIT_EDGES && offered[handshake]) begin
          entry_hit[handshake] = 1'b1;
        end
        if (!port_reset && shown[handshake]) begin
          transfers[handshake]++;
        end
      end

      if (taken[REG] && rst_n && !register_take_seen) begin
        register_take_seen = 1'b1;
        if (first_register_take[0] < 0 || edges_since_rise < first_register_take[0]) begin
          first_register_take[0] = edges_since_rise;
        end
        if (edges_since_rise > first_register_take[1]) begin
          first_register_take[1] = edges_since_rise;
        end
      end
    end

    if (port_reset && rst_n) begin
      high_edges++;
      if (high_edges == RELEASE_EDGES) begin
        port_reset = 1'b0;
      end
    end
  end

  // Stimulus is driven at the falling edge. Traffic goes on as before through
  // the fall of rst_n, so that the logic behind each port has something to
  // take in the cycles before its own reset.
  bit traffic = 1'b0;

  // pages: two loaded ones in each slice, and misses
  localparam int LOADED = 8;
  logic [PAGE_BITS-1:0] loaded_page [LOADED];
  logic [MASK_BITS-1:0] loaded_mask [LOADED] = '{16'h0002, 16'h0006, 16'h0030, 16'h0101,
                                                 16'h8000, 16'h0007, 16'h1100, 16'h0f00};

  function automatic logic [PAGE_BITS-1:0] page_in_slice(input logic [TAG_BITS-1:0] tag,
                                                         input logic [SET_BITS-1:0] set,
                                                         input logic [1:0] slice);
    logic [PAGE_BITS-1:0] page;
    logic [1:0]           fold;
    page = {tag, 2'b00, set};
    fold = slice_of(page);
    page[SET_BITS +: 2] = {fold[1] ^ slice[1], fold[0] ^ slice[0]};
    return page;
  endfunction

  initial begin
    for (int index = 0; index < LOADED; index++) begin
      loaded_page[index] = page_in_slice(28'h0a5_0000 + TAG_BITS'(index), 8'(37 * index + 11), 2'(index));
    end
  end

  function automatic logic [PAGE_BITS-1:0] write_page(input int stream, input int index);
    if (index % 3 == 2) begin
      return page_in_slice(28'h0c3_0000 + TAG_BITS'(index % 97), 8'(index), 2'(index + stream));
    end
    return loaded_page[(index + 3 * stream) % LOADED];
  endfunction

  // write streams
  int write_index [2] = '{0, 0};

  always @(posedge core_clk) begin
    if (wr0_valid && wr0_ready) begin
      write_index[0]++;
    end
    if (wr1_valid && wr1_ready) begin
      write_index[1]++;
    end
  end

  always @(negedge core_clk) begin
    wr0_valid = traffic;
    wr1_valid = traffic;
    wr0_data = {90'b0, write_page(0, write_index[0])};
    wr1_data = {90'b0, write_page(1, write_index[1])};
  end

  // fences
  bit fence_taken = 1'b0;
  int fence_gap = 4;
  int fence_number = 0;

  always @(posedge core_clk) begin
    if (fence_valid && fence_ready) begin
      fence_taken = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (fence_taken) begin
      fence_taken = 1'b0;
      fence_valid = 1'b0;
      fence_gap = 6 + random_below(10);
    end else if (traffic && !fence_valid) begin
      if (fence_gap == 0) begin
        fence_number++;
        fence_valid = 1'b1;
        fence_data = {1'b0, 31'h0, 32'(fence_number)};
      end else begin
        fence_gap--;
      end
    end
  end

  // Link: every sharer of a received flit acknowledges it on its own, and the
  // flit's credit returns a few cycles later. The link shares the reset and
  // forgets both at the release.
  int         ack_due [$];
  logic [1:0] ack_epoch [$];
  int         credit_due [$];
  bit         ack_taken = 1'b0;
  bit         link_clear = 1'b0;

  always @(posedge rst_n) begin
    link_clear = 1'b1;
  end

  always @(posedge core_clk) begin
    if (flit_valid) begin
      for (int sharer = 0; sharer < MASK_BITS; sharer++) begin
        if (flit_data[FLIT_MASK_LSB + sharer]) begin
          ack_due.push_back(cycle + 2 + int'(random_below(4)));
          ack_epoch.push_back(flit_data[FLIT_EPOCH_LSB +: 2]);
        end
      end
      credit_due.push_back(cycle + 2 + int'(random_below(3)));
    end
    if (ack_valid && ack_ready) begin
      ack_taken = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (link_clear) begin
      link_clear = 1'b0;
      ack_due.delete();
      ack_epoch.delete();
      credit_due.delete();
      ack_taken = 1'b0;
    end
    if (ack_taken) begin
      ack_taken = 1'b0;
      void'(ack_due.pop_front());
      void'(ack_epoch.pop_front());
    end
    ack_valid = ack_due.size() > 0 && ack_due[0] <= cycle;
    ack_data = ack_valid ? 64'((1 << ACK_COUNT_LSB) | ack_epoch[0]) : '0;

    flit_credit = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      flit_credit = 1'b1;
      void'(credit_due.pop_front());
    end

    cmpl_ready = traffic && random_below(5) < 3;
  end

  // Register requester: load the directory after each reset, then read in a
  // loop. A request is held until its acknowledgment, reset or not.
  localparam int LOAD_REQUESTS = 3 * LOADED;
  localparam int READS = 8;
  logic [15:0] read_address [READS] = '{REG_STATUS, REG_LOGGED, REG_LOGGED + 16'h10, REG_LOGGED + 16'h20,
                                        REG_LOGGED + 16'h30, REG_OUTSTANDING, REG_ERROR, REG_ID};
  int request_index = 0;
  bit request_open = 1'b0;
  bit request_done = 1'b0;
  bit restart_program = 1'b0;
  bit directory_loaded = 1'b0;

  always @(posedge rst_n) begin
    restart_program = 1'b1;
    directory_loaded = 1'b0;
  end

  always @(posedge core_clk) begin
    if (reg_req && reg_ack) begin
      request_done = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    int load_index;
    if (request_done) begin
      request_done = 1'b0;
      request_open = 1'b0;
      request_index = restart_program ? 0 : request_index + 1;
      restart_program = 1'b0;
      directory_loaded = request_index >= LOAD_REQUESTS;
    end
    if (traffic && !request_open) begin
      request_open = 1'b1;
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_wdata = '0;
      if (request_index < LOAD_REQUESTS) begin
        load_index = request_index / 3;
        reg_we = 1'b1;
        case (request_index % 3)
          0: begin
            reg_addr = REG_ENTRY_LO;
            reg_wdata = {2'b00, loaded_page[load_index][PAGE_BITS-1 -: TAG_BITS], STATE_REPLICATED};
          end
          1: begin
            reg_addr = REG_ENTRY_HI;
            reg_wdata = {16'h0, loaded_mask[load_index]};
          end
          default: begin
            reg_addr = REG_DIR_CMD;
            reg_wdata = {19'h0, 1'b1, 1'b0, slice_of(loaded_page[load_index]), 1'b0, loaded_page[load_index][SET_BITS-1:0]};
          end
        endcase
      end else begin
        reg_addr = read_address[(request_index - LOAD_REQUESTS) % READS];
      end
    end
  end

  // entry control
  bit previous_valid [HANDSHAKES];
  bit previous_transfer [HANDSHAKES];

  always @(posedge core_clk) begin
    previous_valid[WR0] = wr0_valid;
    previous_valid[WR1] = wr1_valid;
    previous_valid[FENCE] = fence_valid;
    previous_valid[ACK] = ack_valid;
    previous_valid[CMPL] = cmpl_valid;
    previous_valid[REG] = reg_req;
    for (int handshake = 0; handshake < HANDSHAKES; handshake++) begin
      previous_transfer[handshake] = shown[handshake];
    end
  end

  // A transfer starts in a cycle whose offer is new: valid (or reg_req) was
  // low, or its previous transfer has just ended. A flit or a credit pulse
  // is a transfer of one cycle.
  function automatic bit starts(input int handshake);
    bit valid_now;
    case (handshake)
      WR0: valid_now = wr0_valid;
      WR1: valid_now = wr1_valid;
      FENCE: valid_now = fence_valid;
      ACK: valid_now = ack_valid;
      CMPL: valid_now = cmpl_valid;
      REG: valid_now = reg_req;
      FLIT: return flit_valid === 1'b1;
      default: return flit_credit === 1'b1;
    endcase
    return valid_now && (!previous_valid[handshake] || previous_transfer[handshake]);
  endfunction

  task automatic wait_for_sweep();
    int waited;
    waited = 0;
    while (ack_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (ack_ready !== 1'b1) begin
      errors++;
      $error("reset_entry: ready outputs still low %0d cycles after the release of entry %0d", waited, entry);
    end
    sweep_cycles[0] = (sweep_cycles[0] < 0 || waited < sweep_cycles[0]) ? waited : sweep_cycles[0];
    sweep_cycles[1] = waited > sweep_cycles[1] ? waited : sweep_cycles[1];
  endtask

  // Each entry waits for the directory load and a start of its handshake, then
  // drops rst_n late in the cycle that lies OFFSET cycles after that start.
  // The handshakes of flits and completions count as hit when the port
  // showed their valid just before the fall.
  int missed_entries = 0;

  task automatic reset_entry(input int target, input int offset);
    int waited;
    realtime phase;
    waited = 0;
    while (!directory_loaded && waited < TRIGGER_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      #(0.75 * PERIOD);
      waited++;
      if (starts(target) || waited >= TRIGGER_LIMIT) begin
        break;
      end
    end
    if (!starts(target)) begin
      missed_entries++;
      $error("reset_entry: no %s transfer started within %0d cycles for entry %0d", names[target], waited, entry + 1);
    end

    phase = 0.03 + 0.06 * ((target + offset) % 5);
    #(offset * PERIOD + phase);
    entry++;
    entry_target = target;
    entry_offset = offset;
    register_take_seen = 1'b0;
    entry_hit[FLIT] = flit_valid;
    entry_hit[CMPL] = cmpl_valid;
    rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD);
    rst_n = 1'b1;
    wait_for_sweep();
    close_entry();
  endtask

  // run
  initial begin
    #(RESET_CYCLES * PERIOD + 0.4);
    rst_n = 1'b1;
    wait_for_sweep();
    @(negedge core_clk);
    restart_program = 1'b0;
    checking = 1'b1;
    traffic = 1'b1;

    for (int target = 0; target < HANDSHAKES; target++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        reset_entry(target, offset);
      end
    end
    repeat (20) @(negedge core_clk);
    summary();
    $finish;
  end

  initial begin
    #(RUN_LIMIT * PERIOD);
    $display("reset_entry: FAIL, the run did not end within %0d cycles", RUN_LIMIT);
    $fatal(1, "reset_entry: watchdog");
  end

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void summary();
    string line;
    int total;
    bit quiet;
    total = 0;
    $display("reset_entry: %0d reset entries of %0d cycles, %0d cycles in all, sweep ended %0d to %0d cycles after release",
             entry + 1, RESET_CYCLES, cycle, sweep_cycles[0], sweep_cycles[1]);
    $display("reset_entry: register requests taken from edge %0d to %0d after rst_n rose",
             first_register_take[0], first_register_take[1]);
    $display("reset_entry: handshake  transfers  entries hit  mismatches  entries failing");
    for (int handshake = 0; handshake < HANDSHAKES; handshake++) begin
      $display("reset_entry: %s %9d %12d %11d %16d", padded(names[handshake], 9), transfers[handshake],
               hit_entries[handshake], mismatches[handshake], failed_entries[handshake]);
      total += mismatches[handshake];
    end
    for (int handshake = 0; handshake < HANDSHAKES; handshake++) begin
      if (mismatches[handshake] == 0) begin
        continue;
      end
      line = "";
      for (int offset = 0; offset < OFFSETS; offset++) begin
        line = {line, failed_at_offset[handshake][offset] ? " x" : " ."};
      end
      $display("reset_entry: %s mismatches at edges 1, 2, 3 and later after the fall: %0d %0d %0d; own entries failing at offsets 0 to 7:%s",
               names[handshake], mismatch_at_edge[handshake][1], mismatch_at_edge[handshake][2],
               mismatch_at_edge[handshake][3], line);
    end

    quiet = 1'b0;
    for (int handshake = 0; handshake < HANDSHAKES; handshake++) begin
      if (transfers[handshake] == 0) begin
        $display("reset_entry: %s saw no transfer", names[handshake]);
        quiet = 1'b1;
      end
      if (hit_entries[handshake] == 0) begin
        $display("reset_entry: no reset entry hit %s", names[handshake]);
        quiet = 1'b1;
      end
    end

    if (total == 0 && errors == 0 && missed_entries == 0 && !quiet) begin
      $display("reset_entry: PASS");
    end else begin
      $display("reset_entry: FAIL, %0d mismatches, %0d other errors, %0d entries without their transfer%s",
               total, errors, missed_entries, quiet ? ", a handshake not exercised" : "");
    end
  endfunction

endmodule
