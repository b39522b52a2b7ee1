// Ingress at the west end of the spine. Each write stream lands in a two-entry
// skid buffer, with its page's slice hashed before the buffer, so the path on
// to the slices carries only arbitration and steering. Every slice has its own
// round-robin arbiter over the two stream heads and a pending directory item.
// A fence waits in its own buffer, holds the write streams, and goes to all four
// slices as one marker once both stream buffers are empty.
module riu_ingress
  import riu_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [SLICES-1:0]                   sweep_done,

  input  logic [1:0]                          wr_valid,
  input  logic [1:0][PAGE_BITS-1:0]           wr_page,
  output logic [1:0]                          wr_ready,

  input  logic                                fence_valid,
  input  logic [62:0]                         fence_payload,
  output logic                                fence_ready,
  output logic                                fence_push,
  output logic [62:0]                         push_payload,
  input  logic                                epoch_retired,

  input  logic                                dir_issue,
  input  logic [1:0]                          dir_kind,
  input  logic [1:0]                          dir_slice,
  input  logic                                dir_way,
  input  logic [SET_BITS-1:0]                 dir_set,

  output logic [SLICES-1:0]                   in_valid,
  output logic [SLICES-1:0][1:0]              in_kind,
  output logic [SLICES-1:0][PAGE_BITS-1:0]    in_page
);

  localparam int STREAMS = 2;
  localparam int REQUESTERS = STREAMS + 1;
  localparam int DIR_REQUESTER = STREAMS;

  // lowest set bit of a request vector
  function automatic logic [REQUESTERS-1:0] lowest(input logic [REQUESTERS-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  logic swept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else begin
      swept <= &sweep_done;
    end
  end

  // Stream buffers hold two entries each and are read in place, so a pop never
  // moves data and the write side does not wait for the arbiters.
  logic [STREAMS-1:0][1:0]                 slot_valid;
  logic [STREAMS-1:0][1:0][PAGE_BITS-1:0]  slot_page;
  logic [STREAMS-1:0][1:0][SLICES-1:0]     slot_slice;
  logic [STREAMS-1:0]                      write_slot;
  logic [STREAMS-1:0]                      read_slot;
  logic [STREAMS-1:0]                      head_valid;
  logic [STREAMS-1:0][PAGE_BITS-1:0]       head_page;
  logic [STREAMS-1:0][SLICES-1:0]          head_slice;
  logic [STREAMS-1:0]                      wr_take;
  logic [STREAMS-1:0]                      pop;

  // fence buffer and epochs in use
  logic        fence_pending;
  logic        fence_pending_next;
  logic [62:0] fence_held;
  logic        fence_take;
  logic        fence_send;
  logic [1:0]  epochs_used;
  logic [1:0]  epochs_used_next;

  assign fence_take = fence_valid & fence_ready;
  assign fence_send = fence_pending & ~head_valid[0] & ~head_valid[1];
  assign fence_pending_next = fence_take | (fence_pending & ~fence_send);
  assign epochs_used_next = epochs_used + {1'b0, fence_take} - {1'b0, epoch_retired};

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic [1:0] fold;
    logic [1:0] filled;
    logic [1:0] emptied;
    logic [1:0] slot_valid_next;

    assign fold = slice_of(wr_page[stream]);
    assign wr_take[stream] = wr_valid[stream] & wr_ready[stream];
    assign filled = {wr_take[stream] & write_slot[stream], wr_take[stream] & ~write_slot[stream]};
    assign emptied = {pop[stream] & read_slot[stream], pop[stream] & ~read_slot[stream]};
    assign slot_valid_next = (slot_valid[stream] & ~emptied) | filled;

    assign head_valid[stream] = slot_valid[stream][read_slot[stream]];
    assign head_page[stream] = slot_page[stream][read_slot[stream]];
    assign head_slice[stream] = slot_slice[stream][read_slot[stream]];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_valid[stream] <= '0;
        write_slot[stream] <= 1'b0;
        read_slot[stream] <= 1'b0;
        wr_ready[stream] <= 1'b0;
      end else begin
        slot_valid[stream] <= slot_valid_next;
        write_slot[stream] <= write_slot[stream] ^ wr_take[stream];
        read_slot[stream] <= read_slot[stream] ^ pop[stream];
        wr_ready[stream] <= swept & ~fence_pending_next & (slot_valid_next != 2'b11);
      end
    end

    // A free slot that is next to fill loads the port every cycle, so the
    // enable comes from flops and not from wr_valid.
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      always_ff @(posedge core_clk) begin
        if (!slot_valid[stream][slot] && write_slot[stream] == 1'(slot)) begin
          slot_page[stream][slot] <= wr_page[stream];
          slot_slice[stream][slot] <= SLICES'(1) << fold;
        end
      end
    end
  end

  // fence buffer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fence_pending <= 1'b0;
      fence_ready <= 1'b0;
      fence_push <= 1'b0;
      epochs_used <= '0;
    end else begin
      fence_pending <= fence_pending_next;
      fence_ready <= swept & ~fence_pending_next & (epochs_used_next != 2'd3);
      fence_push <= fence_send;
      epochs_used <= epochs_used_next;
    end
  end

  // The payload register follows the port while no fence is held. The fence
  // unit reads it in the cycle after the marker, before it can change.
  always_ff @(posedge core_clk) begin
    if (!fence_pending) begin
      fence_held <= fence_payload;
    end
  end

  assign push_payload = fence_held;

  // directory item
  logic                  dir_pending;
  logic [SLICES-1:0]     dir_target;
  logic [1:0]            dir_item_kind;
  logic [SET_BITS:0]     dir_address;
  logic                  dir_taken;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dir_pending <= 1'b0;
    end else begin
      dir_pending <= dir_issue | (dir_pending & ~dir_taken);
    end
  end

  always_ff @(posedge core_clk) begin
    if (dir_issue) begin
      dir_target <= SLICES'(1) << dir_slice;
      dir_item_kind <= dir_kind;
      dir_address <= {dir_way, dir_set};
    end
  end

  // per-slice arbitration and steering
  logic [SLICES-1:0][REQUESTERS-1:0] grant;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] eligible;
    logic [REQUESTERS-1:0] masked;

    assign request[0] = head_valid[0] & head_slice[0][slice];
    assign request[1] = head_valid[1] & head_slice[1][slice];
    assign request[DIR_REQUESTER] = dir_pending & dir_target[slice];
    assign masked = request & eligible;
    assign grant[slice] = fence_send ? '0 : lowest((masked != '0) ? masked : request);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        eligible <= '1;
      end else if (grant[slice] != '0) begin
        eligible <= ~(grant[slice] | (grant[slice] - 1'b1));
      end
    end

    assign in_valid[slice] = fence_send | (grant[slice] != '0);
    assign in_kind[slice] = fence_send ? ITEM_FENCE : (grant[slice][DIR_REQUESTER] ? dir_item_kind : ITEM_WRITE);
    assign in_page[slice] = ({PAGE_BITS{grant[slice][0]}} & head_page[0])
                          | ({PAGE_BITS{grant[slice][1]}} & head_page[1])
                          | ({PAGE_BITS{grant[slice][DIR_REQUESTER]}} & PAGE_BITS'(dir_address));
  end

  always_comb begin
    pop = '0;
    dir_taken = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      pop[0] = pop[0] | grant[slice][0];
      pop[1] = pop[1] | grant[slice][1];
      dir_taken = dir_taken | grant[slice][DIR_REQUESTER];
    end
  end

endmodule
