// Write-sets of the four epochs, one SRAM each.
// A write that hits and is not a repeat is given the open epoch's next entry in
// E4, and the SRAM is written from registers in E5. Each epoch keeps a write
// pointer, an overflow flag and the union of the masks of its writes. A fence
// marker in E4 records them for the drain and opens the next epoch, whose
// SRAM is then written while the closed ones are read.
module riu_writeset
  import riu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // E4 item
  input  logic                               log_write,
  input  logic                               close_epoch,
  input  logic [PAGE_BITS-1:0]               log_page,
  input  logic [MASK_BITS-1:0]               log_mask,

  // E5 results
  output logic                               logged,
  output logic                               overflowed,
  output logic                               epoch_closed,

  // epoch state
  output logic [EPOCHS-1:0][8:0]             epoch_count,
  output logic [EPOCHS-1:0]                  epoch_overflow,
  output logic [EPOCHS-1:0][MASK_BITS-1:0]   epoch_union,

  // drain read port
  input  logic                               read_enable,
  input  logic [1:0]                         read_epoch,
  input  logic [7:0]                         read_address,
  output logic [WS_VALID_BIT:0]              read_data
);

  logic [1:0]                        open_epoch_q;
  logic [8:0]                        open_count_q;
  logic                              open_overflow_q;
  logic [MASK_BITS-1:0]              open_union_q;
  logic [EPOCHS-1:0][8:0]            count_q;
  logic [EPOCHS-1:0]                 overflow_q;
  logic [EPOCHS-1:0][MASK_BITS-1:0]  union_q;
  logic                              set_full;
  logic                              store;
  logic                              spill;

  logic [EPOCHS-1:0]                 write_enable_q;
  logic [7:0]                        write_address_q;
  logic [WS_VALID_BIT:0]             write_data_q;
  logic                              logged_q;
  logic                              overflowed_q;
  logic                              epoch_closed_q;
  logic [1:0]                        read_epoch_q;

  logic [EPOCHS-1:0]                 sram_enable;
  logic [EPOCHS-1:0][7:0]            sram_address;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [EPOCHS-1:0][63:0]           sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // E4 decision on the open epoch's own registers
  assign set_full = open_count_q[8];
  assign store = log_write & ~set_full;
  assign spill = log_write & set_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_epoch_q <= '0;
      open_count_q <= '0;
      open_overflow_q <= 1'b0;
      open_union_q <= '0;
    end else if (close_epoch) begin
      open_epoch_q <= open_epoch_q + 1'b1;
      open_count_q <= '0;
      open_overflow_q <= 1'b0;
      open_union_q <= '0;
    end else if (log_write) begin
      open_union_q <= open_union_q | log_mask;
      if (set_full) begin
        open_overflow_q <= 1'b1;
      end else begin
        open_count_q <= open_count_q + 1'b1;
      end
    end
  end

  // closed epochs, recorded for the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      overflow_q <= '0;
      union_q <= '0;
    end else if (close_epoch) begin
      count_q[open_epoch_q] <= open_count_q;
      overflow_q[open_epoch_q] <= open_overflow_q;
      union_q[open_epoch_q] <= open_union_q;
    end
  end

  // E5 write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= '0;
      logged_q <= 1'b0;
      overflowed_q <= 1'b0;
      epoch_closed_q <= 1'b0;
    end else begin
      for (int epoch = 0; epoch < EPOCHS; epoch++) begin
        write_enable_q[epoch] <= store & (open_epoch_q == 2'(epoch));
      end
      logged_q <= store;
      overflowed_q <= spill;
      epoch_closed_q <= close_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_address_q <= open_count_q[7:0];
      write_data_q[WS_PAGE_LSB +: PAGE_BITS] <= log_page;
      write_data_q[WS_MASK_LSB +: MASK_BITS] <= log_mask;
      write_data_q[WS_VALID_BIT] <= 1'b1;
    end
  end

  assign logged = logged_q;
  assign overflowed = overflowed_q;
  assign epoch_closed = epoch_closed_q;
  assign epoch_count = count_q;
  assign epoch_overflow = overflow_q;
  assign epoch_union = union_q;

  // epoch SRAMs: the open one is written, a closed one is read
  for (genvar epoch = 0; epoch < EPOCHS; epoch++) begin : g_epoch
    assign sram_enable[epoch] = write_enable_q[epoch] | (read_enable & (read_epoch == 2'(epoch)));
    assign sram_address[epoch] = write_enable_q[epoch] ? write_address_q : read_address;

    riu_sram_256x64 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .chip_enable(sram_enable[epoch]),
      .write_enable(write_enable_q[epoch]),
      .address(sram_address[epoch]),
      .write_data({{(63-WS_VALID_BIT){1'b0}}, write_data_q}),
      .read_data(sram_read_data[epoch])
    );
  end

  // read data of the epoch read last cycle
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_epoch_q <= read_epoch;
    end
  end

  assign read_data = sram_read_data[read_epoch_q][WS_VALID_BIT:0];

endmodule
