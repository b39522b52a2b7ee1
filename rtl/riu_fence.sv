// Fence accounting in the leg. Each fence that reaches the slices closes the open
// epoch and parks its payload in that epoch's queue entry. Every epoch keeps an
// outstanding count, raised by the sharers of each flit sent and lowered by
// acknowledgments, and a drain-done flag per slice. The oldest closed epoch
// retires once all four flags are set and its count is zero, and its payload
// goes out on the completion port.
module riu_fence
  import riu_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [SLICES-1:0]                   sweep_done,

  input  logic                                fence_push,
  input  logic [62:0]                         push_payload,
  output logic                                epoch_retired,

  input  logic [EPOCHS-1:0]                   sent_epochs,
  input  logic [SLICES-1:0]                   sent_from,
  input  logic [4:0]                          sent_sharers,
  input  logic                                sent_invalidate_all,
  input  logic                                sent_last,
  input  logic [SLICES-1:0]                   done_valid,
  input  logic [SLICES-1:0][1:0]              done_epoch,

  input  logic                                ack_valid,
  input  logic [1:0]                          ack_epoch_in,
  input  logic [COUNT_BITS-1:0]               ack_count_in,
  output logic                                ack_ready,

  output logic                                cmpl_valid,
  output logic [63:0]                         cmpl_data,
  input  logic                                cmpl_ready,

  output logic [1:0]                          open_epoch,
  output logic [2:0]                          closed_count,
  output logic [EPOCHS-1:0][COUNT_BITS-1:0]   outstanding,
  output logic                                ack_underflow,
  output logic                                ack_not_closed
);

  logic swept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else begin
      swept <= &sweep_done;
    end
  end

  // Acknowledgments are registered before use because the count update behind
  // them does not fit after the port's input delay.
  logic [EPOCHS-1:0]     ack_for;
  logic [COUNT_BITS-1:0] ack_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_ready <= 1'b0;
      ack_for <= '0;
    end else begin
      ack_ready <= swept;
      ack_for <= {EPOCHS{ack_valid & ack_ready}} & (EPOCHS'(1) << ack_epoch_in);
    end
  end

  always_ff @(posedge core_clk) begin
    ack_count <= ack_count_in;
  end

  // epoch state
  logic [EPOCHS-1:0]             closed;
  logic [EPOCHS-1:0]             zero;
  logic [EPOCHS-1:0]             overflowed;
  logic [EPOCHS-1:0][SLICES-1:0] drained;
  logic [EPOCHS-1:0][62:0]       payload;
  logic [EPOCHS-1:0]             underflow;
  logic [1:0]                    oldest;
  logic                          retire;

  assign retire = closed[oldest] & (drained[oldest] == '1) & zero[oldest] & ~cmpl_valid;

  for (genvar epoch = 0; epoch < EPOCHS; epoch++) begin : g_epoch
    logic [4:0]            increment;
    logic [COUNT_BITS+1:0] lowered;
    logic                  take;
    logic [COUNT_BITS-1:0] count_next;
    logic                  zero_next;
    logic                  pushed;
    logic                  retired;
    logic [SLICES-1:0]     finished;

    // Count update and zero test. Without an acknowledgment the count can only
    // stay or grow, so its zero flag needs no adder.
    assign increment = {5{sent_epochs[epoch]}} & sent_sharers;
    assign lowered = (COUNT_BITS + 2)'(outstanding[epoch]) + (COUNT_BITS + 2)'(increment) - (COUNT_BITS + 2)'(ack_count);
    assign underflow[epoch] = lowered[COUNT_BITS+1];
    assign take = ack_for[epoch] & closed[epoch] & ~underflow[epoch];
    assign count_next = take ? lowered[COUNT_BITS-1:0] : outstanding[epoch] + COUNT_BITS'(increment);
    assign zero_next = take ? (lowered[COUNT_BITS-1:0] == '0) : (zero[epoch] & (increment == '0));

    assign pushed = fence_push && open_epoch == 2'(epoch);
    assign retired = retire && oldest == 2'(epoch);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_finished
      assign finished[slice] = (sent_epochs[epoch] & sent_last & sent_from[slice])
                             | (done_valid[slice] & (done_epoch[slice] == 2'(epoch)));
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        outstanding[epoch] <= '0;
        zero[epoch] <= 1'b1;
        closed[epoch] <= 1'b0;
        overflowed[epoch] <= 1'b0;
        drained[epoch] <= '0;
      end else begin
        outstanding[epoch] <= count_next;
        zero[epoch] <= zero_next;
        closed[epoch] <= pushed | (closed[epoch] & ~retired);
        overflowed[epoch] <= (sent_epochs[epoch] & sent_invalidate_all) | (overflowed[epoch] & ~retired);
        drained[epoch] <= finished | (drained[epoch] & ~{SLICES{retired}});
      end
    end

    always_ff @(posedge core_clk) begin
      if (pushed) begin
        payload[epoch] <= push_payload;
      end
    end
  end

  // queue pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open_epoch <= '0;
      oldest <= '0;
      closed_count <= '0;
      epoch_retired <= 1'b0;
    end else begin
      open_epoch <= open_epoch + 2'(fence_push);
      oldest <= oldest + 2'(retire);
      closed_count <= closed_count + 3'(fence_push) - 3'(retire);
      epoch_retired <= retire;
    end
  end

  // error pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_not_closed <= 1'b0;
      ack_underflow <= 1'b0;
    end else begin
      ack_not_closed <= (ack_for & ~closed) != '0;
      ack_underflow <= (ack_for & closed & underflow) != '0;
    end
  end

  // A completion is offered one cycle after the previous one is taken, so that
  // cmpl_ready only drives the valid flop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmpl_valid <= 1'b0;
    end else begin
      cmpl_valid <= cmpl_valid ? ~cmpl_ready : retire;
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire) begin
      cmpl_data <= {overflowed[oldest], payload[oldest]};
    end
  end

endmodule
