// Flit merge in the leg. Each slice writes its flits and done markers into its
// own six-entry FIFO and gets one credit back for every entry popped. A
// round-robin arbiter picks one flit head a cycle while the flit port has a
// credit, and a done marker at a head is popped at once without taking a flit
// cycle. The fence unit is told of every flit sent and every done marker taken.
module riu_flit_merge
  import riu_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [SLICES-1:0]                   slice_flit_valid,
  input  logic [SLICES-1:0][255:0]            slice_flit_data,
  input  logic [SLICES-1:0]                   slice_flit_last,
  input  logic [SLICES-1:0]                   slice_flit_done,
  output logic [SLICES-1:0]                   slice_flit_credit,

  output logic                                flit_valid,
  output logic [255:0]                        flit_data,
  input  logic                                flit_credit,

  output logic [EPOCHS-1:0]                   sent_epochs,
  output logic [SLICES-1:0]                   sent_from,
  output logic [4:0]                          sent_sharers,
  output logic                                sent_invalidate_all,
  output logic                                sent_last,
  output logic [SLICES-1:0]                   done_valid,
  output logic [SLICES-1:0][1:0]              done_epoch,
  output logic                                credit_overflow
);

  localparam int DEPTH = SLICE_CREDITS;
  localparam int FLIT_USED = FLIT_PAGE_LSB + PAGES_PER_FLIT * PAGE_BITS;
  localparam int FIFO_WIDTH = FLIT_USED + 1;
  localparam int LAST_BIT = FLIT_USED;
  localparam int CREDIT_BITS = 4;

  function automatic logic [4:0] popcount(input logic [MASK_BITS-1:0] mask);
    logic [4:0] total;
    total = '0;
    for (int index = 0; index < MASK_BITS; index++) begin
      total = total + 5'(mask[index]);
    end
    return total;
  endfunction

  // slice FIFOs
  logic [SLICES-1:0][FIFO_WIDTH-1:0] head;
  logic [SLICES-1:0]                 head_flit;
  logic [SLICES-1:0][4:0]            head_sharers;
  logic [SLICES-1:0]                 grant;
  logic [SLICES-1:0]                 pop;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    logic [DEPTH-1:0]                 write_pointer;
    logic [DEPTH-1:0]                 read_pointer;
    logic [DEPTH-1:0]                 read_pointer_next;
    logic [DEPTH-1:0]                 occupied;
    logic [DEPTH-1:0]                 occupied_next;
    logic [DEPTH-1:0]                 marker;
    logic [DEPTH-1:0]                 marker_next;
    logic [FIFO_WIDTH-1:0]            entry [DEPTH];
    logic                             write;
    logic [FIFO_WIDTH-1:0]            write_data;

    assign write = slice_flit_valid[slice] | slice_flit_done[slice];
    assign write_data = {slice_flit_last[slice], slice_flit_data[slice][FLIT_USED-1:0]};

    assign read_pointer_next = pop[slice] ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;
    assign occupied_next = (occupied & ~(read_pointer & {DEPTH{pop[slice]}})) | (write_pointer & {DEPTH{write}});
    assign marker_next = (marker & ~(write_pointer & {DEPTH{write}})) | (write_pointer & {DEPTH{slice_flit_done[slice]}});

    // The head's kind is kept in flops of its own, so that the arbiter does not
    // wait for the read pointer's large fan-out into the entries.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer <= DEPTH'(1);
        read_pointer <= DEPTH'(1);
        occupied <= '0;
        marker <= '0;
        head_flit[slice] <= 1'b0;
        done_valid[slice] <= 1'b0;
      end else begin
        if (write) begin
          write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
        end
        read_pointer <= read_pointer_next;
        occupied <= occupied_next;
        marker <= marker_next;
        head_flit[slice] <= (occupied_next & ~marker_next & read_pointer_next) != '0;
        done_valid[slice] <= (occupied_next & marker_next & read_pointer_next) != '0;
      end
    end

    // Entries are clocked only when written, since they are most of the spine's flops.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic                  entry_clk;
      logic [FIFO_WIDTH-1:0] stored;

      riu_clock_gate u_gate (
        .clk(core_clk),
        .enable(write & write_pointer[index]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= write_data;
      end

      assign entry[index] = stored;
    end

    always_comb begin
      head[slice] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head[slice] = head[slice] | ({FIFO_WIDTH{read_pointer[index]}} & entry[index]);
      end
    end

    assign head_sharers[slice] = popcount(head[slice][FLIT_MASK_LSB +: MASK_BITS]);
    assign done_epoch[slice] = head[slice][FLIT_EPOCH_LSB +: 2];
    assign pop[slice] = grant[slice] | done_valid[slice];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_flit_credit <= '0;
    end else begin
      slice_flit_credit <= pop;
    end
  end

  // flit port credits
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_pulse;
  logic                   credit_drop;
  logic                   spend;

  assign spend = grant != '0;
  assign credit_drop = credit_pulse & ~spend & (credits == CREDIT_BITS'(FLIT_CREDITS));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credits <= CREDIT_BITS'(FLIT_CREDITS);
      credit_overflow <= 1'b0;
    end else begin
      credit_pulse <= flit_credit;
      credits <= credits - CREDIT_BITS'(spend) + CREDIT_BITS'(credit_pulse && !credit_drop);
      credit_overflow <= credit_drop;
    end
  end

  // round-robin arbiter over flit heads
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] candidates;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_request
    assign request[slice] = head_flit[slice] & (credits != '0);
  end

  assign masked = request & eligible;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eligible <= '1;
    end else if (spend) begin
      eligible <= ~(grant | (grant - 1'b1));
    end
  end

  // output register
  logic [FIFO_WIDTH-1:0] chosen;
  logic [4:0]            chosen_sharers;
  logic [FLIT_USED-1:0]  flit_body;

  assign flit_data = {{(256 - FLIT_USED){1'b0}}, flit_body};

  always_comb begin
    chosen = '0;
    chosen_sharers = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen = chosen | ({FIFO_WIDTH{grant[slice]}} & head[slice]);
      chosen_sharers = chosen_sharers | ({5{grant[slice]}} & head_sharers[slice]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      sent_epochs <= '0;
      sent_from <= '0;
    end else begin
      flit_valid <= spend;
      sent_epochs <= {EPOCHS{spend}} & (EPOCHS'(1) << chosen[FLIT_EPOCH_LSB +: 2]);
      sent_from <= grant;
    end
  end

  always_ff @(posedge core_clk) begin
    flit_body <= chosen[FLIT_USED-1:0];
    sent_sharers <= chosen_sharers;
    sent_invalidate_all <= chosen[FLIT_TYPE_BIT];
    sent_last <= chosen[LAST_BIT];
  end

endmodule
