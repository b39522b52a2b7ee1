// Two-way replica directory of one slice.
// Both way SRAMs are read with the set of the item in E2, and a directory
// write item writes its way in the same slot, so a write behind it reads the
// new entry. The tags are compared in E3 straight off the SRAM outputs and
// registered, and the hit and sharer mask are selected in E4. After reset the
// sweep writes state invalid to every set of both ways before items are taken.
module riu_directory
  import riu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // E2 item
  input  logic                  access_valid,
  input  logic [1:0]            access_kind,
  input  logic [PAGE_BITS-1:0]  access_page,
  input  logic [ENTRY_BITS-1:0] access_entry,

  // E3 item
  input  logic                  compare_valid,
  input  logic [1:0]            compare_kind,
  input  logic [PAGE_BITS-1:0]  compare_page,

  // E4 result
  output logic                  lookup_hit,
  output logic [MASK_BITS-1:0]  lookup_mask,

  output logic                  sweep_finished,
  output logic                  sweep_done,
  output logic                  dir_valid,
  output logic [ENTRY_BITS-1:0] dir_entry
);

  localparam int SWEEP_BITS = $clog2(SWEEP_CYCLES) + 1;

  logic [SWEEP_BITS-1:0] sweep_count_q;
  logic                  sweep_done_q;
  logic                  sweeping;
  logic                  access_sram;
  logic                  access_write;
  logic [SET_BITS-1:0]   sram_address;
  logic [63:0]           sram_write_data;
  logic [WAYS-1:0]       sram_enable;
  logic [WAYS-1:0]       sram_write;
  logic [WAYS-1:0]       tag_hit;
  logic                  compare_read;
  logic                  compare_directory;
  logic [WAYS-1:0]       hit_q;
  logic [WAYS-1:0][MASK_BITS-1:0] mask_q;
  logic                  dir_valid_q;
  logic [ENTRY_BITS-1:0] dir_entry_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0][63:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // sweep of both ways after reset
  assign sweeping = ~sweep_count_q[SWEEP_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count_q <= '0;
    end else if (sweeping) begin
      sweep_count_q <= sweep_count_q + 1'b1;
    end
  end

  assign sweep_finished = sweep_count_q[SWEEP_BITS-1];

  // the port flop follows a cycle later, so the SRAM fan-out stays off it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done_q <= 1'b0;
    end else begin
      sweep_done_q <= sweep_finished;
    end
  end

  assign sweep_done = sweep_done_q;

  // E2 SRAM access
  assign access_sram = access_valid & (access_kind != ITEM_FENCE);
  assign access_write = access_valid & (access_kind == ITEM_DIR_WRITE);
  assign sram_address = sweeping ? sweep_count_q[SET_BITS-1:0] : access_page[SET_BITS-1:0];
  assign sram_write_data = sweeping ? 64'd0 : {{(64-ENTRY_BITS){1'b0}}, access_entry};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign sram_enable[way] = sweeping | access_sram;
    assign sram_write[way] = sweeping | (access_write & (access_page[SET_BITS] == way[0]));

    riu_sram_256x64 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .chip_enable(sram_enable[way]),
      .write_enable(sram_write[way]),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_read_data[way])
    );

    // E3 tag compare
    assign tag_hit[way] = (sram_read_data[way][DIR_STATE_LSB +: 2] == STATE_REPLICATED)
                        & (sram_read_data[way][DIR_TAG_LSB +: TAG_BITS] == compare_page[PAGE_BITS-1 -: TAG_BITS]);
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      hit_q[way] <= tag_hit[way];
      mask_q[way] <= sram_read_data[way][DIR_MASK_LSB +: MASK_BITS];
    end
  end

  // E4 select, way 0 first
  assign lookup_hit = |hit_q;
  assign lookup_mask = hit_q[0] ? mask_q[0] : mask_q[1];

  // directory access completion
  assign compare_read = compare_valid & (compare_kind == ITEM_DIR_READ);
  assign compare_directory = compare_valid & ((compare_kind == ITEM_DIR_READ) | (compare_kind == ITEM_DIR_WRITE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_valid_q <= 1'b0;
    end else begin
      dir_valid_q <= compare_directory;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_read) begin
      dir_entry_q <= compare_page[SET_BITS] ? sram_read_data[1][ENTRY_BITS-1:0] : sram_read_data[0][ENTRY_BITS-1:0];
    end
  end

  assign dir_valid = dir_valid_q;
  assign dir_entry = dir_entry_q;

endmodule
