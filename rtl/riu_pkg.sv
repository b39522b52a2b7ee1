package riu_pkg;

  // sizes
  localparam int PAGE_BITS = 38;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 28;
  localparam int MASK_BITS = 16;
  localparam int ENTRY_BITS = 46;
  localparam int SLICES = 4;
  localparam int EPOCHS = 4;
  localparam int WAYS = 2;
  localparam int WRITESET_ENTRIES = 256;
  localparam int PAGES_PER_FLIT = 6;
  localparam int OPEN_FLITS = 4;
  localparam int COUNT_BITS = 15;

  // credits: slice to spine, and the flit port's reset value
  localparam int SLICE_CREDITS = 6;
  localparam int FLIT_CREDITS = 8;

  // scan chains: per slice, and in the spine
  localparam int SLICE_CHAINS = 14;
  localparam int SPINE_CHAINS = 26;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + SPINE_CHAINS;

  // cycles of the directory sweep after reset
  localparam int SWEEP_CYCLES = 256;

  // slice input item kinds
  localparam logic [1:0] ITEM_WRITE = 2'd0;
  localparam logic [1:0] ITEM_FENCE = 2'd1;
  localparam logic [1:0] ITEM_DIR_WRITE = 2'd2;
  localparam logic [1:0] ITEM_DIR_READ = 2'd3;

  // directory states
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_REPLICATED = 2'd1;

  // directory entry in SRAM: {spare, mask, tag, state}
  localparam int DIR_STATE_LSB = 0;
  localparam int DIR_TAG_LSB = 2;
  localparam int DIR_MASK_LSB = 30;

  // write-set entry in SRAM: {spare, valid, mask, page}
  localparam int WS_PAGE_LSB = 0;
  localparam int WS_MASK_LSB = 38;
  localparam int WS_VALID_BIT = 54;

  // flit header and page slots
  localparam int FLIT_TYPE_BIT = 0;
  localparam int FLIT_EPOCH_LSB = 1;
  localparam int FLIT_SLICE_LSB = 3;
  localparam int FLIT_COUNT_LSB = 5;
  localparam int FLIT_MASK_LSB = 8;
  localparam int FLIT_PAGE_LSB = 24;

  // acknowledgment fields
  localparam int ACK_EPOCH_LSB = 0;
  localparam int ACK_COUNT_LSB = 2;

  // slice select: XOR fold of the even and of the odd page bits
  function automatic logic [1:0] slice_of(input logic [PAGE_BITS-1:0] page);
    logic [1:0] fold;
    fold = 2'b00;
    for (int bit_index = 0; bit_index < PAGE_BITS; bit_index += 2) begin
      fold[0] ^= page[bit_index];
      fold[1] ^= page[bit_index+1];
    end
    return fold;
  endfunction

endpackage
