// Self-checking testbench of riu_top, driven by the cases in tests/cases/.
module riu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // unit constants
  localparam int SCAN_CHAINS = 82;
  localparam int FLIT_CREDITS = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_GRACE = 4;
  localparam int SWEEP_LIMIT = 400;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int WAIT_LIMIT = 20000;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_ERRORS = 12;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ERROR = 16'h0008;
  localparam logic [15:0] REG_OUTSTANDING = 16'h0010;
  localparam logic [15:0] REG_DIR_ENTRY_LO = 16'h0020;
  localparam logic [15:0] REG_DIR_ENTRY_HI = 16'h0024;
  localparam logic [15:0] REG_DIR_CMD = 16'h0028;
  localparam logic [15:0] REG_LOGGED = 16'h0100;
  localparam int TRIAL_COUNTERS = 3;

  // case record opcodes, as written by model/riu_model.py
  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_FENCE = 8'h02;
  localparam logic [7:0] OP_WAIT_FENCE = 8'h03;
  localparam logic [7:0] OP_DIR_WRITE = 8'h04;
  localparam logic [7:0] OP_DIR_READ = 8'h05;
  localparam logic [7:0] OP_REG_READ = 8'h06;
  localparam logic [7:0] OP_REG_WRITE = 8'h07;
  localparam logic [7:0] OP_SETTLE = 8'h08;
  localparam logic [7:0] OP_WAIT = 8'h09;
  localparam logic [7:0] OP_LINK = 8'h0A;
  localparam logic [7:0] OP_ACK_RELEASE = 8'h0B;
  localparam logic [7:0] OP_ACK_RAW = 8'h0C;
  localparam logic [7:0] OP_ACK_OVER = 8'h0D;
  localparam logic [7:0] OP_CREDIT_EXTRA = 8'h0E;
  localparam logic [7:0] OP_RESET = 8'h0F;
  localparam logic [7:0] OP_WAIT_READY = 8'h10;
  localparam logic [7:0] OP_WAIT_CMPL = 8'h11;
  localparam logic [7:0] OP_WAIT_FLITS = 8'h12;
  localparam logic [7:0] OP_NO_CMPL = 8'h13;
  localparam logic [7:0] OP_CHECK_STATUS = 8'h14;
  localparam logic [7:0] OP_CHECK_OUTSTANDING = 8'h15;
  localparam logic [7:0] OP_LOGLAT = 8'h16;
  localparam logic [7:0] OP_LOGLAT_REPORT = 8'h17;
  localparam logic [7:0] OP_LOGRATE_BEGIN = 8'h18;
  localparam logic [7:0] OP_LOGRATE_END = 8'h19;
  localparam logic [7:0] OP_FLITRATE = 8'h1A;
  localparam logic [7:0] OP_FLITRATE_REPORT = 8'h1B;
  localparam logic [7:0] OP_CHECK_CREDITS = 8'h1C;
  localparam logic [7:0] OP_FENCELAT_REPORT = 8'h1D;
  localparam logic [7:0] OP_COINCIDENCE_CHECK = 8'h1E;
  localparam logic [7:0] OP_REPEAT = 8'h1F;
  localparam logic [7:0] OP_EXPECT_PAGE = 8'h20;
  localparam logic [7:0] OP_EXPECT_FLIT = 8'h21;
  localparam logic [7:0] OP_EXPECT_SLOT = 8'h22;
  localparam logic [7:0] OP_EXPECT_CMPL = 8'h23;
  localparam logic [7:0] OP_LOOP = 8'h24;
  localparam logic [7:0] OP_ACK_HOLD = 8'h25;
  localparam logic [7:0] OP_DIR_TRIAL = 8'h26;
  localparam logic [7:0] OP_TRIAL_OUTCOME = 8'h27;
  localparam logic [7:0] OP_TRIAL_REPORT = 8'h28;
  localparam logic [7:0] OP_LABEL = 8'h30;
  localparam logic [7:0] OP_END = 8'h3F;
  localparam logic [63:0] CASE_MAGIC = 64'h5249554341534531;

  // acknowledgment modes of the link model
  localparam int ACK_PROMPT = 0;
  localparam int ACK_MERGED = 1;
  localparam int ACK_HELD = 2;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic wr0_valid = 1'b0;
  logic [127:0] wr0_data = '0;
  logic wr0_ready;
  logic wr1_valid = 1'b0;
  logic [127:0] wr1_data = '0;
  logic wr1_ready;
  logic fence_valid = 1'b0;
  logic [63:0] fence_data = '0;
  logic fence_ready;
  logic flit_valid;
  logic [255:0] flit_data;
  logic flit_credit = 1'b0;
  logic ack_valid = 1'b0;
  logic [63:0] ack_data = '0;
  logic ack_ready;
  logic cmpl_valid;
  logic [63:0] cmpl_data;
  logic cmpl_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  riu_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .wr0_valid(wr0_valid),
    .wr0_data(wr0_data),
    .wr0_ready(wr0_ready),
    .wr1_valid(wr1_valid),
    .wr1_data(wr1_data),
    .wr1_ready(wr1_ready),
    .fence_valid(fence_valid),
    .fence_data(fence_data),
    .fence_ready(fence_ready),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_credit(flit_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_ready(ack_ready),
    .cmpl_valid(cmpl_valid),
    .cmpl_data(cmpl_data),
    .cmpl_ready(cmpl_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 1.25;
  string test_name = "workload";
  int seed = 1;
  string case_path = "";
  logic [127:0] case_records [0:MAX_RECORDS-1];
  int record_count = 0;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  // bookkeeping
  int cycle = 0;
  int errors = 0;
  bit finished = 1'b0;

  typedef struct packed {
    logic [37:0] page;
    logic [15:0] mask;
  } page_mask_t;

  typedef struct {
    int rank;
    logic [255:0] flit;
  } exact_flit_t;

  typedef struct {
    logic [37:0] page;
    int gap;
    bit joint;
    bit pair;
    int not_before;
  } write_item_t;

  typedef struct {
    logic [15:0] addr;
    bit we;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] compare;
    int not_before;
    bit after_reset;
  } reg_item_t;

  typedef struct {
    logic [1:0] epoch;
    int count;
    int seq;
    bit counted;
    bit timed;
    bit figure;
    bit held;
  } ack_item_t;

  typedef struct {
    logic [255:0] flit;
    int seq;
    int arrival;
  } link_entry_t;

  // expected results, keyed by fence sequence number times four plus slice
  page_mask_t expected_pages [int][$];
  exact_flit_t expected_flits [int][$];
  int last_rank [int];
  logic [63:0] expected_cmpl [int];
  page_mask_t template_pages [int][$];
  exact_flit_t template_flits [int][$];

  // fences and epochs
  int epoch_seq [4] = '{-1, -1, -1, -1};
  int fence_order [$];
  int fences_since_reset = 0;
  int retired_since_reset = 0;
  int sent_invalidations [int];
  int acked_invalidations [int];
  int timed_ack_cycle [int];
  bit figure_seq [int];
  bit completed_seq [int];
  bit discarded_seq [int];
  int fence_latency_worst = -1;

  // write streams
  write_item_t write_queue [2][$];
  bit write_offering [2] = '{1'b0, 1'b0};
  write_item_t write_current [2];
  int write_gap_left [2] = '{0, 0};
  int write_accepted [2] = '{0, 0};
  int write_last_accept [2] = '{0, 0};

  // fence port
  bit fence_pending = 1'b0;
  bit fence_offering = 1'b0;
  bit fence_joint = 1'b0;
  logic [63:0] fence_payload = '0;
  int fence_seq = 0;
  int fence_epoch = 0;
  int fence_not_before = 0;

  // register port
  reg_item_t reg_queue [$];
  bit reg_active = 1'b0;
  reg_item_t reg_current;
  int reg_presented = 0;
  int reg_last_ack = -10;
  logic [31:0] reg_last_rdata = '0;
  int reg_reads_checked = 0;

  // link model
  link_entry_t link_buffer [$];
  int link_in_use = 0;
  int owed_credits = 0;
  bit credit_hold = 1'b0;
  bit extra_credit = 1'b0;
  int consume_percent = 100;
  int ack_mode = ACK_PROMPT;
  int held_acks [int];
  ack_item_t ack_queue [$];
  bit ack_offering = 1'b0;
  ack_item_t ack_current;
  int acks_sent = 0;
  int coincidences = 0;
  bit stray_armed = 1'b0;
  ack_item_t stray_item;
  bit flit_this_cycle = 1'b0;
  logic [1:0] flit_epoch_this_cycle = '0;

  // completion port
  int cmpl_ready_percent = 100;
  bit cmpl_waiting = 1'b0;
  logic [63:0] cmpl_held_data = '0;
  int cmpl_current_seq = -1;
  int cmpl_last_transfer = -100;
  int completions_checked = 0;

  // random valid gaps on every input
  int gap_percent = 0;

  // reset control
  // the count starts at 1 because the first rising edge comes before the first falling one
  int reset_request = 0;
  bit reset_active = 1'b1;
  int reset_count = 1;
  int release_cycle = 0;
  bit sweep_seen = 1'b0;
  int sweep_length = 0;

  // measurements
  bit lograte_active = 1'b0;
  int lograte_first [2] = '{0, 0};
  int lograte_last [2] = '{0, 0};
  int lograte_count [2] = '{0, 0};
  bit flitrate_armed = 1'b0;
  bit flitrate_started = 1'b0;
  int flitrate_start = 0;
  int flitrate_skip = 0;
  int flitrate_window = 0;
  int flitrate_mode = 0;
  int flitrate_count = 0;
  int trial_slice [$];
  int trial_contended [$];
  int trial_offset [$];
  int trial_included [$];

  // directory trials
  int dir_trial_offset = 0;
  int dir_trial_delta [TRIAL_COUNTERS];
  bit dir_trial_matched = 1'b0;
  bit dir_trial_target = 1'b0;
  int dir_trials_run = 0;
  int dir_trials_between = 0;

  // summary
  int flits_checked = 0;
  int exact_flits_checked = 0;
  int pages_checked = 0;

  // failure reports
  function automatic void report_error(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic fail_now(string message);
    report_error(message);
    finished = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < longint'(percent);
  endfunction

  function automatic logic [1:0] slice_of(logic [37:0] page);
    logic [1:0] fold;
    fold = 2'b00;
    for (int index = 0; index < 38; index += 2) begin
      fold[0] ^= page[index];
      fold[1] ^= page[index+1];
    end
    return fold;
  endfunction

  function automatic int popcount(logic [15:0] mask);
    int total;
    total = 0;
    for (int index = 0; index < 16; index++)
      total += int'(mask[index]);
    return total;
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // case file
  task automatic load_case();
    int handle;
    string base;
    logic [127:0] header;
    int slot_index;
    int key;
    exact_flit_t pending_flit;
    int pending_slots;
    page_mask_t expected_page;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    base = test_name;
    case_path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      case_path = $sformatf("tests/cases/%s.hex", test_name);
      handle = $fopen(case_path, "r");
    end
    if (handle == 0)
      fail_now($sformatf("no case file for test %s", base));
    $fclose(handle);

    for (int index = 0; index < MAX_RECORDS; index++)
      case_records[index] = '0;
    $readmemh(case_path, case_records);
    header = case_records[0];
    if (header[127:120] != OP_HEADER || header[63:0] != CASE_MAGIC)
      fail_now($sformatf("%s does not start with a case header", case_path));
    record_count = int'(header[95:64]);
    if (record_count < 2 || record_count > MAX_RECORDS || case_records[record_count-1][127:120] != OP_END)
      fail_now($sformatf("%s is cut short", case_path));

    // expected results are gathered first, so a flit can be checked whenever it comes
    pending_slots = 0;
    slot_index = 0;
    key = 0;
    for (int index = 1; index < record_count; index++) begin
      logic [127:0] entry;
      entry = case_records[index];
      case (entry[127:120])
        OP_EXPECT_PAGE: begin
          key = int'(entry[95:64]) * 4 + int'(entry[97:96]);
          expected_page.page = entry[37:0];
          expected_page.mask = entry[53:38];
          expected_pages[key].push_back(expected_page);
        end
        OP_EXPECT_FLIT: begin
          key = int'(entry[95:64]) * 4 + int'(entry[97:96]);
          pending_flit.rank = int'(entry[119:104]);
          pending_flit.flit = '0;
          pending_flit.flit[23:0] = entry[23:0];
          pending_slots = int'(entry[7:5]);
          slot_index = 0;
          if (pending_slots == 0)
            expected_flits[key].push_back(pending_flit);
        end
        OP_EXPECT_SLOT: begin
          pending_flit.flit[24 + 38 * slot_index +: 38] = entry[37:0];
          slot_index++;
          if (slot_index == pending_slots)
            expected_flits[key].push_back(pending_flit);
        end
        OP_EXPECT_CMPL: expected_cmpl[int'(entry[95:64])] = entry[63:0];
        default: ;
      endcase
    end
    template_pages = expected_pages;
    template_flits = expected_flits;
    $display("riu_tb: test %s seed %0d, %0d records from %s", test_name, seed, record_count, case_path);
  endtask

  // A loop body's fence in a later turn gets a new number and epoch, and the
  // results of the first turn with that epoch.
  function automatic logic [127:0] replayed(logic [127:0] entry, int shift);
    logic [127:0] result;
    int first;
    int seq;
    exact_flit_t flits [$];
    result = entry;
    if (entry[127:120] == OP_FENCE || entry[127:120] == OP_WAIT_CMPL)
      result[95:64] = entry[95:64] + 32'(shift);
    if (entry[127:120] != OP_FENCE)
      return result;

    result[97:96] = entry[97:96] + 2'(shift);
    first = int'(entry[95:64]);
    seq = int'(result[95:64]);
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      int from;
      int to;
      from = first * 4 + slice_index;
      to = seq * 4 + slice_index;
      if (template_flits.exists(from)) begin
        flits = template_flits[from];
        foreach (flits[index])
          flits[index].flit[2:1] = result[97:96];
        expected_flits[to] = flits;
      end
      if (template_pages.exists(from))
        expected_pages[to] = template_pages[from];
    end
    if (expected_cmpl.exists(first))
      expected_cmpl[seq] = expected_cmpl[first];
    return result;
  endfunction

  // reset of the bench's own view, in step with the unit's reset
  function automatic void forget_traffic();
    foreach (fence_order[index])
      discarded_seq[fence_order[index]] = 1'b1;
    if (fence_pending)
      discarded_seq[fence_seq] = 1'b1;
    fence_order.delete();
    for (int epoch = 0; epoch < 4; epoch++)
      epoch_seq[epoch] = -1;
    fences_since_reset = 0;
    retired_since_reset = 0;
    for (int stream = 0; stream < 2; stream++) begin
      write_queue[stream].delete();
      write_offering[stream] = 1'b0;
      write_gap_left[stream] = 0;
    end
    fence_pending = 1'b0;
    fence_offering = 1'b0;
    fence_joint = 1'b0;
    fence_not_before = 0;
    reg_queue.delete();
    reg_active = 1'b0;
    link_buffer.delete();
    link_in_use = 0;
    owed_credits = 0;
    extra_credit = 1'b0;
    held_acks.delete();
    ack_queue.delete();
    ack_offering = 1'b0;
    cmpl_waiting = 1'b0;
    cmpl_current_seq = -1;
    sweep_seen = 1'b0;
    flitrate_armed = 1'b0;
    lograte_active = 1'b0;
  endfunction

  function automatic void drive_idle();
    wr0_valid = 1'b0;
    wr1_valid = 1'b0;
    fence_valid = 1'b0;
    ack_valid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    flit_credit = 1'b0;
    cmpl_ready = 1'b0;
  endfunction

  // flits: link buffers, format and scoreboard
  function automatic void check_flit(logic [255:0] flit);
    logic kind;
    logic [1:0] epoch;
    logic [1:0] slice_index;
    int count;
    logic [15:0] mask;
    int seq;
    int key;

    kind = flit[0];
    epoch = flit[2:1];
    slice_index = flit[4:3];
    count = int'(flit[7:5]);
    mask = flit[23:8];
    flits_checked++;

    if (flit[255:252] != 4'h0)
      report_error($sformatf("flit bits 255:252 not zero: %h", flit));
    if (kind == 1'b0) begin
      if (count < 1 || count > 6)
        report_error($sformatf("page-list flit with page count %0d: %h", count, flit));
      for (int slot = 0; slot < 6; slot++) begin
        logic [37:0] page;
        page = flit[24 + 38 * slot +: 38];
        if (slot < count && slice_of(page) != slice_index)
          report_error($sformatf("flit of slice %0d carries page %h of slice %0d", slice_index, page, slice_of(page)));
        if (slot >= count && page != '0)
          report_error($sformatf("unused slot %0d not zero: %h", slot, flit));
      end
    end else begin
      if (count != 0 || flit[251:24] != '0)
        report_error($sformatf("invalidate-all flit with pages: %h", flit));
    end

    seq = epoch_seq[epoch];
    if (seq < 0) begin
      report_error($sformatf("flit for epoch %0d, which is not closed: %h", epoch, flit));
      return;
    end
    sent_invalidations[seq] += popcount(mask);
    key = seq * 4 + int'(slice_index);

    if (expected_flits.exists(key) && expected_flits[key].size() > 0) begin
      int match;
      match = -1;
      for (int index = 0; index < expected_flits[key].size(); index++)
        if (match < 0 && expected_flits[key][index].flit == flit)
          match = index;
      if (match < 0) begin
        report_error($sformatf("fence %0d slice %0d: unexpected flit %h, next expected %h",
                               seq, slice_index, flit, expected_flits[key][0].flit));
        return;
      end
      if (last_rank.exists(key) && expected_flits[key][match].rank < last_rank[key])
        report_error($sformatf("fence %0d slice %0d: flit out of order: %h", seq, slice_index, flit));
      last_rank[key] = expected_flits[key][match].rank;
      expected_flits[key].delete(match);
      exact_flits_checked++;
      return;
    end

    if (kind == 1'b1) begin
      report_error($sformatf("fence %0d slice %0d: unexpected invalidate-all %h", seq, slice_index, flit));
      return;
    end
    for (int slot = 0; slot < count; slot++) begin
      page_mask_t wanted;
      int match;
      wanted.page = flit[24 + 38 * slot +: 38];
      wanted.mask = mask;
      match = -1;
      if (expected_pages.exists(key))
        for (int index = 0; index < expected_pages[key].size(); index++)
          if (match < 0 && expected_pages[key][index] == wanted)
            match = index;
      if (match < 0) begin
        report_error($sformatf("fence %0d slice %0d: page %h with mask %h not expected",
                               seq, slice_index, wanted.page, wanted.mask));
      end else begin
        expected_pages[key].delete(match);
        pages_checked++;
      end
    end
  endfunction

  function automatic int remaining_expected(int seq);
    int total;
    total = 0;
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      int key;
      key = seq * 4 + slice_index;
      if (expected_flits.exists(key))
        total += expected_flits[key].size();
      if (expected_pages.exists(key))
        total += expected_pages[key].size();
    end
    return total;
  endfunction

  function automatic int fence_epoch_of(int seq);
    for (int epoch = 0; epoch < 4; epoch++)
      if (epoch_seq[epoch] == seq)
        return epoch;
    return -1;
  endfunction

  function automatic void push_ack(int seq, logic [1:0] epoch, int count, bit counted, bit timed, bit figure);
    ack_item_t item;
    item.epoch = epoch;
    item.count = count;
    item.seq = seq;
    item.counted = counted;
    item.timed = timed;
    item.figure = figure;
    item.held = 1'b0;
    ack_queue.push_back(item);
  endfunction

  function automatic void consume_flit();
    link_entry_t entry;
    int count;
    entry = link_buffer.pop_front();
    owed_credits++;
    if (entry.seq < 0)
      return;
    count = popcount(entry.flit[23:8]);
    if (count == 0)
      return;
    if (ack_mode == ACK_HELD) begin
      if (!held_acks.exists(entry.seq))
        held_acks[entry.seq] = 0;
      held_acks[entry.seq] += count;
    end else if (ack_mode == ACK_MERGED && ack_queue.size() > 0
                 && ack_queue[$].seq == entry.seq && ack_queue[$].counted && !ack_queue[$].timed
                 && ack_queue[$].count + count < 32768) begin
      ack_queue[$].count += count;
    end else begin
      push_ack(entry.seq, entry.flit[2:1], count, 1'b1, 1'b0, 1'b0);
    end
  endfunction

  function automatic void release_held_acks();
    int seqs [$];
    foreach (held_acks[seq])
      seqs.push_back(seq);
    seqs.sort();
    foreach (seqs[index]) begin
      if (held_acks[seqs[index]] > 0 && fence_epoch_of(seqs[index]) >= 0)
        push_ack(seqs[index], 2'(fence_epoch_of(seqs[index])), held_acks[seqs[index]], 1'b1, 1'b0, 1'b0);
    end
    held_acks.delete();
  endfunction

  function automatic void monitor_flit();
    flit_this_cycle = flit_valid;
    if (!flit_valid)
      return;
    flit_epoch_this_cycle = flit_data[2:1];
    if (link_in_use >= FLIT_CREDITS)
      report_error($sformatf("flit sent with all %0d link buffers taken (no credit)", FLIT_CREDITS));
    link_in_use++;
    begin
      link_entry_t entry;
      entry.flit = flit_data;
      entry.seq = epoch_seq[flit_data[2:1]];
      entry.arrival = cycle;
      link_buffer.push_back(entry);
    end
    check_flit(flit_data);
    if (flitrate_armed) begin
      if (!flitrate_started) begin
        flitrate_started = 1'b1;
        flitrate_start = cycle + flitrate_skip;
      end
      if (cycle >= flitrate_start && cycle < flitrate_start + flitrate_window)
        flitrate_count++;
    end
  endfunction

  // a flit is consumed, and its credit returned, no earlier than the cycle after it arrived
  function automatic void link_step();
    bit pulse;
    if (link_buffer.size() > 0 && link_buffer[0].arrival < cycle && chance(consume_percent))
      consume_flit();
    pulse = 1'b0;
    if (owed_credits > 0 && !credit_hold) begin
      owed_credits--;
      link_in_use--;
      pulse = 1'b1;
    end else if (extra_credit) begin
      extra_credit = 1'b0;
      pulse = 1'b1;
    end
    flit_credit = pulse;
  endfunction

  // completions
  function automatic void monitor_cmpl();
    bit ready;
    if (cmpl_valid && !cmpl_waiting) begin
      int seq;
      if (fence_order.size() == 0) begin
        report_error("completion offered with no fence outstanding");
      end else begin
        seq = fence_order[0];
        cmpl_current_seq = seq;
        if (remaining_expected(seq) != 0)
          report_error($sformatf("fence %0d completed with %0d expected pages or flits not sent",
                                 seq, remaining_expected(seq)));
        if (sent_invalidations[seq] != acked_invalidations[seq])
          report_error($sformatf("fence %0d completed with %0d invalidations sent and %0d acknowledged",
                                 seq, sent_invalidations[seq], acked_invalidations[seq]));
        if (timed_ack_cycle.exists(seq)) begin
          int start;
          int latency;
          start = timed_ack_cycle[seq] > cmpl_last_transfer ? timed_ack_cycle[seq] : cmpl_last_transfer;
          latency = cycle - start;
          if (latency > 5)
            report_error($sformatf("fence %0d completed %0d cycles after its last acknowledgment or the previous completion",
                                   seq, latency));
          if (figure_seq.exists(seq) && cycle - timed_ack_cycle[seq] > fence_latency_worst)
            fence_latency_worst = cycle - timed_ack_cycle[seq];
        end
        for (int epoch = 0; epoch < 4; epoch++)
          if (epoch_seq[epoch] == seq)
            epoch_seq[epoch] = -1;
        retired_since_reset++;
      end
    end

    if (cmpl_waiting) begin
      if (!cmpl_valid)
        report_error("cmpl_valid fell before the completion was taken");
      else if (cmpl_data != cmpl_held_data)
        report_error("cmpl_data changed before the completion was taken");
    end

    ready = chance(cmpl_ready_percent);
    cmpl_ready = ready;
    if (cmpl_valid && ready) begin
      if (cmpl_current_seq >= 0) begin
        if (!expected_cmpl.exists(cmpl_current_seq))
          report_error($sformatf("no expected completion for fence %0d", cmpl_current_seq));
        else if (cmpl_data != expected_cmpl[cmpl_current_seq])
          report_error($sformatf("fence %0d completion %h, expected %h",
                                 cmpl_current_seq, cmpl_data, expected_cmpl[cmpl_current_seq]));
        completed_seq[cmpl_current_seq] = 1'b1;
        completions_checked++;
        void'(fence_order.pop_front());
      end
      cmpl_last_transfer = cycle;
      cmpl_waiting = 1'b0;
      cmpl_current_seq = -1;
    end else begin
      cmpl_waiting = cmpl_valid;
      cmpl_held_data = cmpl_data;
    end
  endfunction

  // acknowledgments
  function automatic void present_ack();
    ack_valid = ack_offering;
    ack_data = {next_random()};
    if (ack_offering) begin
      ack_data[1:0] = ack_current.epoch;
      ack_data[16:2] = 15'(ack_current.count);
    end
  endfunction

  function automatic void drive_ack();
    if (!ack_offering && ack_queue.size() > 0 && !chance(gap_percent)) begin
      ack_current = ack_queue.pop_front();
      ack_offering = 1'b1;
    end
    present_ack();
    if (ack_offering && ack_ready) begin
      acks_sent++;
      if (ack_current.held)
        $display("acknowledgment held through reset taken %0d cycles after release", cycle - release_cycle);
      if (ack_current.counted) begin
        if (!acked_invalidations.exists(ack_current.seq))
          acked_invalidations[ack_current.seq] = 0;
        acked_invalidations[ack_current.seq] += ack_current.count;
        if (ack_current.timed)
          timed_ack_cycle[ack_current.seq] = cycle;
        if (ack_current.figure)
          figure_seq[ack_current.seq] = 1'b1;
      end
      if (flit_this_cycle && flit_epoch_this_cycle == ack_current.epoch && ack_current.counted)
        coincidences++;
      ack_offering = 1'b0;
    end
  endfunction

  // write streams
  function automatic bit stream_ready(int stream);
    return stream == 0 ? wr0_ready : wr1_ready;
  endfunction

  function automatic bit head_waits(int stream);
    write_item_t head;
    if (write_queue[stream].size() == 0)
      return 1'b1;
    head = write_queue[stream][0];
    return head.joint || head.pair || cycle < head.not_before || write_gap_left[stream] > 0;
  endfunction

  function automatic void start_write(int stream);
    write_current[stream] = write_queue[stream].pop_front();
    write_offering[stream] = 1'b1;
  endfunction

  function automatic void drive_writes();
    for (int stream = 0; stream < 2; stream++) begin
      if (!write_offering[stream] && write_queue[stream].size() > 0 && write_gap_left[stream] > 0)
        write_gap_left[stream]--;
      if (!write_offering[stream] && !fence_pending && !head_waits(stream) && !chance(gap_percent))
        start_write(stream);
    end

    // a pair is offered on both streams in one cycle that both are ready
    if (!write_offering[0] && !write_offering[1] && !fence_pending
        && write_queue[0].size() > 0 && write_queue[1].size() > 0
        && write_queue[0][0].pair && write_queue[1][0].pair && wr0_ready && wr1_ready) begin
      start_write(0);
      start_write(1);
    end

    // joint writes go with the fence, in one cycle that all of them are ready
    if (fence_joint && !fence_offering && fence_ready && cycle >= fence_not_before
        && (write_queue[0].size() == 0 || wr0_ready) && (write_queue[1].size() == 0 || wr1_ready)) begin
      for (int stream = 0; stream < 2; stream++)
        if (write_queue[stream].size() > 0)
          start_write(stream);
      fence_offering = 1'b1;
    end

    wr0_valid = write_offering[0];
    wr1_valid = write_offering[1];
    wr0_data = {next_random(), next_random()};
    wr1_data = {next_random(), next_random()};
    if (write_offering[0])
      wr0_data[37:0] = write_current[0].page;
    if (write_offering[1])
      wr1_data[37:0] = write_current[1].page;

    for (int stream = 0; stream < 2; stream++) begin
      if (write_offering[stream] && stream_ready(stream)) begin
        write_offering[stream] = 1'b0;
        write_accepted[stream]++;
        write_last_accept[stream] = cycle;
        if (write_queue[stream].size() > 0)
          write_gap_left[stream] = write_queue[stream][0].gap;
        if (lograte_active) begin
          if (lograte_count[stream] == 0)
            lograte_first[stream] = cycle;
          lograte_last[stream] = cycle;
          lograte_count[stream]++;
        end
      end
    end
  endfunction

  function automatic void drive_fence();
    if (fence_pending && !fence_offering && !fence_joint && cycle >= fence_not_before && !chance(gap_percent))
      fence_offering = 1'b1;
    fence_valid = fence_offering;
    fence_data = {next_random()};
    if (fence_offering)
      fence_data = fence_payload;
    if (fence_offering && fence_ready) begin
      if (fences_since_reset % 4 != fence_epoch)
        report_error($sformatf("fence %0d closes epoch %0d, the model expects %0d",
                               fence_seq, fences_since_reset % 4, fence_epoch));
      if (epoch_seq[fence_epoch] >= 0)
        report_error($sformatf("fence %0d taken while epoch %0d is still in use", fence_seq, fence_epoch));
      if (fences_since_reset - retired_since_reset >= 3)
        report_error($sformatf("fence %0d taken with three epochs closed", fence_seq));
      epoch_seq[fence_epoch] = fence_seq;
      fence_order.push_back(fence_seq);
      sent_invalidations[fence_seq] = 0;
      acked_invalidations[fence_seq] = 0;
      fences_since_reset++;
      if (fence_joint) begin
        if (write_offering[0] || write_offering[1])
          report_error("joint writes were not taken with their fence");
      end
      fence_pending = 1'b0;
      fence_offering = 1'b0;
      fence_joint = 1'b0;
      fence_not_before = 0;
    end
  endfunction

  // register port
  function automatic void drive_reg();
    if (reg_active && reg_ack) begin
      if (reg_current.we && reg_rdata != '0)
        report_error($sformatf("reg_rdata %h for a write to %h", reg_rdata, reg_current.addr));
      if (!reg_current.we && reg_current.compare != '0) begin
        reg_reads_checked++;
        if ((reg_rdata & reg_current.compare) != (reg_current.expected & reg_current.compare))
          report_error($sformatf("register %h read %h, expected %h", reg_current.addr,
                                 reg_rdata & reg_current.compare, reg_current.expected & reg_current.compare));
      end
      if (reg_current.after_reset) begin
        if (cycle - release_cycle > 10)
          report_error($sformatf("request just after reset acknowledged %0d cycles after release",
                                 cycle - release_cycle));
      end else if (!(reg_current.we && reg_current.addr == REG_DIR_CMD) && cycle - reg_presented != 5) begin
        report_error($sformatf("register %h acknowledged %0d cycles after the request",
                               reg_current.addr, cycle - reg_presented));
      end
      reg_last_rdata = reg_rdata;
      reg_last_ack = cycle;
      reg_active = 1'b0;
      return;
    end
    if (!reg_active && reg_ack)
      report_error("reg_ack with no request");
    if (!reg_active && reg_queue.size() > 0 && cycle >= reg_queue[0].not_before && !chance(gap_percent)) begin
      reg_current = reg_queue.pop_front();
      reg_current.after_reset = cycle - release_cycle < RESET_GRACE + 2;
      reg_active = 1'b1;
      reg_presented = cycle;
    end
    reg_req = reg_active;
    reg_we = reg_active ? reg_current.we : 1'b0;
    reg_addr = reg_active ? reg_current.addr : 16'(next_random());
    reg_wdata = reg_active && reg_current.we ? reg_current.wdata : 32'(next_random());
  endfunction

  // reset and directory sweep
  function automatic void check_quiet_outputs(string phase);
    if (wr0_ready || wr1_ready || fence_ready || ack_ready)
      report_error($sformatf("a ready output is high %s", phase));
    if (flit_valid || cmpl_valid)
      report_error($sformatf("flit_valid or cmpl_valid is high %s", phase));
  endfunction

  always @(negedge core_clk) begin
    if (!finished) begin
      cycle++;
      if (cycle > WATCHDOG_CYCLES)
        fail_now("watchdog: the run did not end");

      if (reset_request > 0 && !reset_active) begin
        rst_n = 1'b0;
        reset_active = 1'b1;
        reset_count = 0;
        $display("reset for %0d cycles with %0d writes waiting, %0d fences open, %0d flits in the link",
                 reset_request, write_queue[0].size() + write_queue[1].size(), fence_order.size(), link_buffer.size());
        forget_traffic();
        if (stray_armed) begin
          ack_current = stray_item;
          ack_offering = 1'b1;
          stray_armed = 1'b0;
          $display("acknowledgment of epoch %0d with count %0d held on the port through reset",
                   stray_item.epoch, stray_item.count);
        end
      end

      if (reset_active) begin
        drive_idle();
        present_ack();
        if (reset_count >= RESET_GRACE) begin
          check_quiet_outputs("in reset");
          if (reg_ack)
            report_error("reg_ack high in reset");
        end
        if (reset_request > 0 && reset_count >= reset_request) begin
          rst_n = 1'b1;
          reset_active = 1'b0;
          reset_request = 0;
          release_cycle = cycle;
        end else begin
          reset_count++;
        end
      end else begin
        if (!sweep_seen) begin
          if (wr0_ready && wr1_ready && fence_ready && ack_ready) begin
            sweep_seen = 1'b1;
            sweep_length = cycle - release_cycle;
            $display("ready outputs rose %0d cycles after reset was released", sweep_length);
            if (sweep_length < SWEEP_CYCLES)
              report_error($sformatf("ready outputs rose %0d cycles after reset, before the sweep could end",
                                     sweep_length));
          end else begin
            if (cycle - release_cycle < SWEEP_CYCLES)
              check_quiet_outputs("during the directory sweep");
            if (cycle - release_cycle > SWEEP_LIMIT)
              fail_now("ready outputs still low long after reset");
          end
        end else if (!ack_ready) begin
          report_error("ack_ready low after the directory sweep");
        end
        monitor_flit();
        monitor_cmpl();
        link_step();
        drive_ack();
        drive_writes();
        drive_fence();
        drive_reg();
      end
    end
  end

  // sequencer helpers; they run at the rising edge, the drivers at the falling one
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The time-out counts cycles in which no write was taken, so a long burst of writes can drain.
  task automatic wait_until_idle(string what, bit include_fence = 1'b1);
    int waited;
    int taken;
    waited = 0;
    taken = write_accepted[0] + write_accepted[1];
    while (write_queue[0].size() > 0 || write_queue[1].size() > 0 || write_offering[0] || write_offering[1]
           || (include_fence && fence_pending) || reg_queue.size() > 0 || reg_active) begin
      @(posedge core_clk);
      waited++;
      if (write_accepted[0] + write_accepted[1] != taken) begin
        taken = write_accepted[0] + write_accepted[1];
        waited = 0;
      end
      if (waited > WAIT_LIMIT)
        fail_now($sformatf("time-out waiting for the ports to drain before %s", what));
    end
  endtask

  task automatic reg_access(logic [15:0] addr, bit we, logic [31:0] wdata, logic [31:0] expected,
                            logic [31:0] compare, bit wait_done, int not_before = 0);
    reg_item_t item;
    item.addr = addr;
    item.we = we;
    item.wdata = wdata;
    item.expected = expected;
    item.compare = compare;
    item.not_before = not_before;
    item.after_reset = 1'b0;
    reg_queue.push_back(item);
    if (wait_done)
      wait_reg_done("register access");
  endtask

  task automatic wait_reg_done(string what);
    int waited;
    waited = 0;
    while (reg_queue.size() > 0 || reg_active) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail_now($sformatf("time-out waiting for %s", what));
    end
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] value);
    reg_access(addr, 1'b0, '0, '0, '0, 1'b1);
    value = reg_last_rdata;
  endtask

  task automatic wait_condition_cmpl(int seq);
    int waited;
    waited = 0;
    while (!completed_seq.exists(seq) && !discarded_seq.exists(seq)) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail_now($sformatf("time-out waiting for the completion of fence %0d", seq));
    end
  endtask

  task automatic wait_flits(int seq);
    int waited;
    waited = 0;
    while (remaining_expected(seq) > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail_now($sformatf("time-out waiting for the flits of fence %0d (%0d left)", seq, remaining_expected(seq)));
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (reset_active || !sweep_seen) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail_now("time-out waiting for the end of the directory sweep");
    end
  endtask

  function automatic write_item_t make_write(logic [127:0] entry);
    write_item_t item;
    item.page = entry[37:0];
    item.gap = int'(entry[119:104]);
    item.joint = entry[97];
    item.pair = entry[98];
    item.not_before = 0;
    return item;
  endfunction

  task automatic push_write(logic [127:0] entry);
    write_item_t item;
    int stream;
    item = make_write(entry);
    stream = int'(entry[96]);
    if (write_queue[stream].size() == 0 && !write_offering[stream])
      write_gap_left[stream] = item.gap;
    write_queue[stream].push_back(item);
  endtask

  task automatic offer_fence(logic [127:0] entry);
    fence_payload = entry[63:0];
    fence_seq = int'(entry[95:64]);
    fence_epoch = int'(entry[97:96]);
    fence_joint = entry[98];
    fence_pending = 1'b1;
  endtask

  task automatic wait_fence_taken();
    int waited;
    waited = 0;
    while (fence_pending) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail_now($sformatf("time-out waiting for fence %0d to be taken", fence_seq));
    end
  endtask

  task automatic directory_write(logic [127:0] entry);
    logic [45:0] value;
    logic [31:0] command;
    value = entry[45:0];
    command = {19'b0, 1'b1, 1'b0, entry[97:96], entry[98], entry[71:64]};
    if (!entry[99])
      wait_until_idle("a directory write");
    reg_access(REG_DIR_ENTRY_LO, 1'b1, {2'b00, value[29:0]}, '0, '0, 1'b0);
    reg_access(REG_DIR_ENTRY_HI, 1'b1, {16'b0, value[45:30]}, '0, '0, 1'b0);
    reg_access(REG_DIR_CMD, 1'b1, command, '0, '0, !entry[99]);
  endtask

  task automatic directory_read(logic [127:0] entry);
    logic [45:0] value;
    logic [31:0] command;
    value = entry[45:0];
    command = {19'b0, 1'b0, 1'b0, entry[97:96], entry[98], entry[71:64]};
    if (!entry[99])
      wait_until_idle("a directory read");
    reg_access(REG_DIR_CMD, 1'b1, command, '0, '0, 1'b0);
    reg_access(REG_DIR_ENTRY_LO, 1'b0, '0, {2'b00, value[29:0]}, '1, 1'b0);
    reg_access(REG_DIR_ENTRY_HI, 1'b0, '0, {16'b0, value[45:30]}, '1, !entry[99]);
  endtask

  task automatic check_status();
    logic [31:0] value;
    logic [31:0] expected;
    wait_until_idle("a status read", 1'b0);
    expected = '0;
    expected[1:0] = 2'(fences_since_reset % 4);
    expected[4:2] = 3'(fences_since_reset - retired_since_reset);
    expected[5] = 1'b1;
    read_register(REG_STATUS, value);
    reg_reads_checked++;
    if (value[5:0] != expected[5:0])
      report_error($sformatf("STATUS %h, expected %h", value[5:0], expected[5:0]));
  endtask

  task automatic check_outstanding();
    logic [31:0] value;
    int expected;
    wait_until_idle("an outstanding-count read", 1'b0);
    for (int epoch = 0; epoch < 4; epoch++) begin
      expected = 0;
      if (epoch_seq[epoch] >= 0)
        expected = sent_invalidations[epoch_seq[epoch]] - acked_invalidations[epoch_seq[epoch]];
      read_register(REG_OUTSTANDING + 16'(4 * epoch), value);
      reg_reads_checked++;
      if (value[14:0] != 15'(expected))
        report_error($sformatf("OUTSTANDING[%0d] %0d, expected %0d", epoch, value[14:0], expected));
    end
  endtask

  // one write, or two into one slice, against a LOGGED read taken at a chosen offset
  task automatic log_latency_trial(logic [127:0] entry, int position);
    int slice_index;
    bit contended;
    int offset;
    int writes;
    logic [31:0] baseline;
    logic [31:0] after;
    logic [31:0] settled;
    logic [15:0] address;
    int start;
    int accept;
    int request;

    slice_index = int'(entry[97:96]);
    contended = entry[98];
    offset = int'(entry[95:64]);
    writes = contended ? 2 : 1;
    address = REG_LOGGED + 16'(16 * slice_index);

    wait_until_idle("a latency trial");
    wait_cycles(12);
    read_register(address, baseline);
    wait_cycles(2);

    start = cycle + 4;
    for (int index = 0; index < writes; index++) begin
      write_item_t item;
      logic [127:0] trial_write;
      trial_write = case_records[position + index];
      item = make_write(trial_write);
      item.not_before = start;
      write_queue[int'(trial_write[96])].push_back(item);
    end
    reg_access(address, 1'b0, '0, '0, '0, 1'b1, start + offset - 3);
    after = reg_last_rdata;

    accept = 0;
    for (int index = 0; index < writes; index++) begin
      int stream;
      stream = int'(case_records[position + index][96]);
      if (write_last_accept[stream] > accept)
        accept = write_last_accept[stream];
    end
    request = reg_last_ack - 5;
    trial_slice.push_back(slice_index);
    trial_contended.push_back(int'(contended));
    trial_offset.push_back(request + 3 - accept);
    trial_included.push_back(int'(after - baseline));

    wait_until_idle("a latency trial");
    wait_cycles(12);
    read_register(address, settled);
    if (settled != baseline + 32'(writes))
      report_error($sformatf("LOGGED[%0d] went from %0d to %0d after %0d trial writes",
                             slice_index, baseline, settled, writes));
  endtask

  // A directory write requested at a chosen cycle against the writes, and perhaps a fence,
  // that follow the record. The order that they took shows in LOGGED, MISSES and REPEATS.
  task automatic directory_trial(logic [127:0] entry, int position);
    int slice_index;
    int members;
    int start;
    logic [45:0] value;
    logic [31:0] command;
    logic [15:0] address;
    logic [31:0] counter_value;
    logic [31:0] baseline [TRIAL_COUNTERS];

    slice_index = int'(entry[97:96]);
    dir_trial_offset = int'($signed(entry[111:104]));
    members = int'(entry[119:112]);
    value = entry[45:0];
    command = {19'b0, 1'b1, 1'b0, entry[97:96], entry[98], entry[71:64]};
    address = REG_LOGGED + 16'(16 * slice_index);

    wait_until_idle("a directory trial");
    wait_cycles(12);
    for (int counter = 0; counter < TRIAL_COUNTERS; counter++) begin
      read_register(address + 16'(4 * counter), counter_value);
      baseline[counter] = counter_value;
    end
    reg_access(REG_DIR_ENTRY_LO, 1'b1, {2'b00, value[29:0]}, '0, '0, 1'b0);
    reg_access(REG_DIR_ENTRY_HI, 1'b1, {16'b0, value[45:30]}, '0, '0, 1'b1);

    // the first write, or the fence with its joint writes, is offered at start
    start = cycle + 16;
    for (int index = 0; index < members; index++) begin
      logic [127:0] member;
      write_item_t item;
      member = case_records[position + index];
      if (member[127:120] == OP_FENCE) begin
        offer_fence(member);
        fence_not_before = start;
      end else begin
        item = make_write(member);
        item.not_before = start;
        write_queue[int'(member[96])].push_back(item);
      end
    end
    reg_access(REG_DIR_CMD, 1'b1, command, '0, '0, 1'b1, start + dir_trial_offset);
    wait_fence_taken();
    wait_until_idle("a directory trial");
    wait_cycles(12);
    for (int counter = 0; counter < TRIAL_COUNTERS; counter++) begin
      read_register(address + 16'(4 * counter), counter_value);
      dir_trial_delta[counter] = int'(counter_value - baseline[counter]);
    end
    dir_trial_matched = 1'b0;
    dir_trial_target = 1'b0;
  endtask

  task automatic log_latency_report();
    int worst [2];
    for (int mode = 0; mode < 2; mode++) begin
      worst[mode] = -1;
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        int first_seen;
        int wanted;
        bit any;
        wanted = mode + 1;
        first_seen = 1000;
        any = 1'b0;
        foreach (trial_offset[index]) begin
          if (trial_slice[index] == slice_index && trial_contended[index] == mode) begin
            any = 1'b1;
            if (trial_included[index] >= wanted && trial_offset[index] < first_seen)
              first_seen = trial_offset[index];
          end
        end
        if (!any)
          continue;
        if (first_seen == 1000) begin
          report_error($sformatf("slice %0d: no trial write showed in LOGGED", slice_index));
          continue;
        end
        foreach (trial_offset[index]) begin
          if (trial_slice[index] == slice_index && trial_contended[index] == mode
              && (trial_offset[index] >= first_seen) != (trial_included[index] >= wanted))
            report_error($sformatf("slice %0d: LOGGED read at offset %0d showed %0d of %0d trial writes",
                                   slice_index, trial_offset[index], trial_included[index], mode + 1));
        end
        if (first_seen > worst[mode])
          worst[mode] = first_seen;
      end
    end
    $display("FIGURE log_latency %0d", worst[0]);
    if (worst[1] >= 0)
      $display("FIGURE log_latency_contended %0d", worst[1]);
    if (worst[0] != 6)
      report_error($sformatf("uncontended write shows in LOGGED after %0d cycles, the interface gives 6", worst[0]));
  endtask

  task automatic log_rate_report();
    real worst;
    wait_until_idle("the log rate report");
    worst = 1000.0;
    for (int stream = 0; stream < 2; stream++) begin
      if (lograte_count[stream] > 0) begin
        real rate;
        rate = real'(lograte_count[stream]) / real'(lograte_last[stream] - lograte_first[stream] + 1);
        if (rate < worst)
          worst = rate;
      end
    end
    lograte_active = 1'b0;
    if (worst > 999.0)
      report_error("no writes taken in the log rate phase");
    $display("FIGURE log_rate %0.3f", worst);
    if (worst < 1.0)
      report_error($sformatf("a stream writing one slice was taken at %0.3f writes a cycle", worst));
  endtask

  task automatic flit_rate_report();
    int waited;
    real rate;
    waited = 0;
    while (!flitrate_started || cycle < flitrate_start + flitrate_window) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail_now("time-out in the flit rate window");
    end
    flitrate_armed = 1'b0;
    rate = real'(flitrate_count) / real'(flitrate_window);
    if (flitrate_mode == 0) begin
      $display("FIGURE flit_rate %0.3f", rate);
    end else begin
      $display("one slice draining alone: %0d flits in %0d cycles", flitrate_count, flitrate_window);
    end
    if (flitrate_count < flitrate_window)
      report_error($sformatf("%0d flits in a window of %0d cycles with credits and drains to spare",
                             flitrate_count, flitrate_window));
  endtask

  task automatic finish_case();
    int waited;
    wait_until_idle("the end of the case");
    consume_percent = 100;
    credit_hold = 1'b0;
    cmpl_ready_percent = 100;
    gap_percent = 0;
    if (ack_mode == ACK_HELD)
      release_held_acks();
    ack_mode = ACK_MERGED;
    waited = 0;
    while (fence_order.size() > 0 || cmpl_waiting) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail_now($sformatf("time-out waiting for %0d fences to complete", fence_order.size()));
    end
    wait_cycles(20);
    foreach (expected_cmpl[seq])
      if (!completed_seq.exists(seq) && !discarded_seq.exists(seq))
        report_error($sformatf("fence %0d never completed", seq));
  endtask

  // sequencer
  initial begin
    logic [127:0] entry;
    logic [31:0] value;
    int position;
    string label;
    bit loop_active;
    int loop_left;
    int loop_fences;
    int loop_shift;

    drive_idle();
    load_case();
    position = 1;
    label = "";
    loop_active = 1'b0;
    loop_left = 0;
    loop_fences = 0;
    loop_shift = 0;
    while (position < record_count) begin
      entry = case_records[position];
      position++;
      if (loop_shift > 0)
        entry = replayed(entry, loop_shift);
      case (entry[127:120])
        OP_WRITE: push_write(entry);
        OP_REPEAT: begin
          for (int turn = 0; turn < int'(entry[119:96]); turn++)
            for (int index = position - 1 - int'(entry[95:64]); index < position - 1; index++)
              push_write(case_records[index]);
        end
        OP_FENCE: begin
          if (entry[98]) begin
            while (write_offering[0] || write_offering[1]
                   || (write_queue[0].size() > 0 && !write_queue[0][0].joint)
                   || (write_queue[1].size() > 0 && !write_queue[1][0].joint))
              @(posedge core_clk);
          end else begin
            wait_until_idle("a fence");
          end
          offer_fence(entry);
          if (entry[119:104] != 0) begin
            repeat (int'(entry[119:104])) begin
              @(posedge core_clk);
              if (!fence_pending)
                report_error($sformatf("fence %0d taken with three epochs closed and none retired", fence_seq));
            end
          end else begin
            wait_fence_taken();
          end
        end
        OP_WAIT_FENCE: wait_fence_taken();
        OP_DIR_WRITE: directory_write(entry);
        OP_DIR_READ: directory_read(entry);
        OP_REG_READ: begin
          if (!entry[96])
            wait_until_idle("a register read");
          reg_access(entry[79:64], 1'b0, '0, entry[31:0], entry[63:32], 1'b1);
        end
        OP_REG_WRITE: begin
          wait_until_idle("a register write");
          reg_access(entry[79:64], 1'b1, entry[31:0], '0, '0, 1'b1);
        end
        OP_SETTLE: begin
          wait_until_idle("settling");
          wait_cycles(int'(entry[95:64]));
        end
        OP_WAIT: wait_cycles(int'(entry[95:64]));
        OP_LINK: begin
          consume_percent = int'(entry[103:96]);
          credit_hold = entry[104];
          if (ack_mode == ACK_HELD && int'(entry[106:105]) != ACK_HELD)
            release_held_acks();
          ack_mode = int'(entry[106:105]);
          cmpl_ready_percent = int'(entry[71:64]);
          gap_percent = int'(entry[79:72]);
        end
        OP_ACK_RELEASE: begin
          int seq;
          seq = int'(entry[95:64]);
          if (held_acks.exists(seq) && held_acks[seq] > 0 && fence_epoch_of(seq) >= 0) begin
            push_ack(seq, 2'(fence_epoch_of(seq)), held_acks[seq], 1'b1, entry[96], entry[97]);
            held_acks[seq] = 0;
          end
        end
        OP_ACK_RAW: push_ack(-1, entry[97:96], int'(entry[95:64]), 1'b0, 1'b0, 1'b0);
        OP_ACK_HOLD: begin
          int seq;
          seq = int'(entry[95:64]);
          if (!held_acks.exists(seq) || held_acks[seq] == 0 || fence_epoch_of(seq) < 0)
            fail_now($sformatf("fence %0d has no held acknowledgment to keep through reset", seq));
          stray_item.epoch = 2'(fence_epoch_of(seq));
          stray_item.count = held_acks[seq];
          stray_item.seq = -1;
          stray_item.counted = 1'b0;
          stray_item.timed = 1'b0;
          stray_item.figure = 1'b0;
          stray_item.held = 1'b1;
          stray_armed = 1'b1;
          held_acks[seq] = 0;
        end
        OP_ACK_OVER: begin
          int seq;
          seq = int'(entry[95:64]);
          if (fence_epoch_of(seq) < 0)
            fail_now($sformatf("fence %0d is not closed for the underflow test", seq));
          push_ack(-1, 2'(fence_epoch_of(seq)), sent_invalidations[seq] - acked_invalidations[seq] + 1,
                   1'b0, 1'b0, 1'b0);
        end
        OP_CREDIT_EXTRA: begin
          while (link_in_use > 0 || owed_credits > 0 || link_buffer.size() > 0)
            @(posedge core_clk);
          extra_credit = 1'b1;
          wait_cycles(2);
        end
        OP_RESET: begin
          reset_request = int'(entry[95:64]);
          while (reset_request > 0)
            @(posedge core_clk);
          if (entry[96])
            wait_ready();
        end
        OP_WAIT_READY: wait_ready();
        OP_WAIT_CMPL: wait_condition_cmpl(int'(entry[95:64]));
        OP_WAIT_FLITS: wait_flits(int'(entry[95:64]));
        OP_NO_CMPL: begin
          int baseline;
          baseline = retired_since_reset;
          wait_cycles(int'(entry[95:64]));
          $display("no completion for %0d cycles with %0d fences open and %0d flits holding credits",
                   int'(entry[95:64]), fence_order.size(), link_in_use);
          if (retired_since_reset != baseline)
            report_error("a fence completed while its epoch still had work outstanding");
        end
        OP_CHECK_STATUS: check_status();
        OP_CHECK_OUTSTANDING: check_outstanding();
        OP_LOGLAT: begin
          log_latency_trial(entry, position);
          position += entry[98] ? 2 : 1;
        end
        OP_LOGLAT_REPORT: log_latency_report();
        OP_DIR_TRIAL: begin
          directory_trial(entry, position);
          position += int'(entry[119:112]);
        end
        OP_TRIAL_OUTCOME: begin
          if (dir_trial_delta[0] == int'(entry[7:0]) && dir_trial_delta[1] == int'(entry[15:8])
              && dir_trial_delta[2] == int'(entry[23:16])) begin
            dir_trial_matched = 1'b1;
            dir_trial_target = entry[96];
          end
          if (entry[97]) begin
            string note;
            note = dir_trial_target ? ", the load between the writes" : "";
            $display("directory trial at offset %0d: LOGGED +%0d, MISSES +%0d, REPEATS +%0d%s", dir_trial_offset,
                     dir_trial_delta[0], dir_trial_delta[1], dir_trial_delta[2], note);
            if (!dir_trial_matched)
              report_error($sformatf("directory trial at offset %0d: counters moved by %0d, %0d and %0d, which no order of its items gives",
                                     dir_trial_offset, dir_trial_delta[0], dir_trial_delta[1], dir_trial_delta[2]));
            if (entry[98])
              dir_trials_run++;
            if (dir_trial_target)
              dir_trials_between++;
          end
        end
        OP_TRIAL_REPORT: begin
          $display("the load went between the two writes in %0d of %0d trials", dir_trials_between, dir_trials_run);
          if (dir_trials_between == 0)
            report_error("no trial put the load between the two writes of its page");
          dir_trials_run = 0;
          dir_trials_between = 0;
        end
        OP_LOGRATE_BEGIN: begin
          wait_until_idle("the log rate phase");
          lograte_count = '{0, 0};
          lograte_active = 1'b1;
        end
        OP_LOGRATE_END: log_rate_report();
        OP_FLITRATE: begin
          flitrate_mode = int'(entry[96]);
          flitrate_skip = int'(entry[119:104]);
          flitrate_window = int'(entry[95:64]);
          flitrate_count = 0;
          flitrate_started = 1'b0;
          flitrate_armed = 1'b1;
        end
        OP_FLITRATE_REPORT: flit_rate_report();
        OP_CHECK_CREDITS: begin
          $display("%0d flits sent against credits not yet returned", link_in_use);
          if (link_in_use != int'(entry[95:64]))
            report_error($sformatf("the unit stopped at %0d flits without credits, expected %0d",
                                   link_in_use, int'(entry[95:64])));
        end
        OP_FENCELAT_REPORT: begin
          $display("FIGURE fence_latency %0d", fence_latency_worst);
          if (fence_latency_worst < 0)
            report_error("no fence latency was measured");
        end
        OP_COINCIDENCE_CHECK: begin
          $display("flit and acknowledgment of one epoch in one cycle: %0d times", coincidences);
          if (coincidences == 0)
            report_error("no flit met an acknowledgment of its epoch in one cycle");
          coincidences = 0;
        end
        OP_LOOP: begin
          if (!loop_active) begin
            loop_active = 1'b1;
            loop_left = int'(entry[119:96]);
            loop_fences = 0;
            loop_shift = 0;
            for (int index = position - 1 - int'(entry[95:64]); index < position - 1; index++)
              if (case_records[index][127:120] == OP_FENCE)
                loop_fences++;
          end
          if (loop_left > 0) begin
            loop_left--;
            loop_shift += loop_fences;
            position -= 1 + int'(entry[95:64]);
          end else begin
            loop_active = 1'b0;
            loop_shift = 0;
          end
        end
        OP_LABEL: begin
          logic [63:0] text;
          text = entry[63:0];
          for (int index = int'(entry[95:64]) - 1; index >= 0; index--)
            label = $sformatf("%s%c", label, text[8 * index +: 8]);
          if (entry[96]) begin
            $display("CHECK %s (cycle %0d)", label, cycle);
            label = "";
          end
        end
        OP_END: begin
          finish_case();
          break;
        end
        default: ;
      endcase
    end

    $display("checked: %0d writes taken, %0d flits (%0d exact, %0d pages), %0d completions, %0d register reads, %0d acknowledgments",
             write_accepted[0] + write_accepted[1], flits_checked, exact_flits_checked, pages_checked,
             completions_checked, reg_reads_checked, acks_sent);
    $display("checked on every cycle: handshakes held, flit credits, flit format, completion order, reset and sweep outputs, register timing");
    finished = 1'b1;
    if (errors == 0 && position == record_count) begin
      $display("BENCH PASS");
    end else begin
      if (errors > MAX_ERRORS)
        $display("%0d further errors not shown", errors - MAX_ERRORS);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
