// Repeat filter: the last DEPTH pages inserted by writes of the current generation.
// A write in E2 is compared against every entry and the match vector is
// registered. In E3 the vector is reduced, leaving out the slots that the two
// writes ahead overwrite, and writes still in E3 and E4 are bypassed, so the
// result is the same as a filter updated one write at a time. Fence markers and
// directory writes advance the generation in E2 and clear the entries in E4.
module riu_filter
  import riu_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // E2 item
  input  logic                 lookup_advance,
  input  logic [PAGE_BITS-1:0] lookup_page,

  // E3 item
  input  logic                 decide_write,
  input  logic [PAGE_BITS-1:0] decide_page,

  // E4 item
  input  logic                 insert_write,
  input  logic                 insert_clear,
  input  logic [PAGE_BITS-1:0] insert_page,
  output logic                 insert_repeat
);

  localparam int GENERATION_BITS = 2;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [GENERATION_BITS-1:0] generation_q;
  logic [GENERATION_BITS-1:0] decide_generation_q;
  logic [GENERATION_BITS-1:0] insert_generation_q;

  logic [DEPTH-1:0]                       entry_valid_q;
  logic [DEPTH-1:0][PAGE_BITS-1:0]        entry_page;
  logic [DEPTH-1:0][GENERATION_BITS-1:0]  entry_generation;
  logic [DEPTH-1:0]                       entry_load;
  logic [DEPTH-1:0]                       entry_clock;

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] last_slot_q;
  logic                    last_insert_q;
  logic                    insert_now;

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] match_q;
  logic [DEPTH-1:0] overwritten;
  logic             bypass_decide;
  logic             bypass_insert;
  logic             bypass_decide_q;
  logic             bypass_insert_q;
  logic             decide_repeat;
  logic             insert_repeat_q;

  // generation of each stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation_q <= '0;
      decide_generation_q <= '0;
      insert_generation_q <= '0;
    end else begin
      if (lookup_advance) begin
        generation_q <= generation_q + 1'b1;
      end
      decide_generation_q <= generation_q;
      insert_generation_q <= decide_generation_q;
    end
  end

  // E2 compare against every entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_compare
    assign match[slot] = entry_valid_q[slot]
                       & (entry_generation[slot] == generation_q)
                       & (entry_page[slot] == lookup_page);
  end

  // E2 compare against the writes in E3 and E4
  assign bypass_decide = decide_write
                       & (decide_generation_q == generation_q)
                       & (decide_page == lookup_page);
  assign bypass_insert = insert_write
                       & ~insert_repeat_q
                       & (insert_generation_q == generation_q)
                       & (insert_page == lookup_page);

  always_ff @(posedge clk) begin
    match_q <= match;
    bypass_decide_q <= bypass_decide;
    bypass_insert_q <= bypass_insert;
  end

  // E3 decision
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_overwrite
    assign overwritten[slot] = (last_insert_q & (last_slot_q == POINTER_BITS'(slot)))
                             | (insert_now & (write_pointer_q == POINTER_BITS'(slot)));
  end

  assign decide_repeat = decide_write
                       & ((|(match_q & ~overwritten)) | (bypass_decide_q & ~insert_repeat_q) | bypass_insert_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_repeat_q <= 1'b0;
    end else begin
      insert_repeat_q <= decide_repeat;
    end
  end

  assign insert_repeat = insert_repeat_q;

  // E4 insert, first in first out
  assign insert_now = insert_write & ~insert_repeat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      entry_valid_q <= '0;
      last_insert_q <= 1'b0;
      last_slot_q <= '0;
    end else begin
      last_insert_q <= insert_now;
      last_slot_q <= write_pointer_q;
      if (insert_clear) begin
        write_pointer_q <= '0;
        entry_valid_q <= '0;
      end else if (insert_now) begin
        entry_valid_q[write_pointer_q] <= 1'b1;
        if (write_pointer_q == POINTER_BITS'(DEPTH - 1)) begin
          write_pointer_q <= '0;
        end else begin
          write_pointer_q <= write_pointer_q + 1'b1;
        end
      end
    end
  end

  // entry banks, each behind its own clock gate
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    assign entry_load[slot] = insert_now & (write_pointer_q == POINTER_BITS'(slot));

    riu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[slot])
    );

    logic [PAGE_BITS-1:0]       page_q;
    logic [GENERATION_BITS-1:0] generation_stored_q;

    always_ff @(posedge entry_clock[slot]) begin
      page_q <= insert_page;
      generation_stored_q <= insert_generation_q;
    end

    assign entry_page[slot] = page_q;
    assign entry_generation[slot] = generation_stored_q;
  end

endmodule
