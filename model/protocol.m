-- Message protocol of the replica invalidation unit, two slices and two sharers

const
  SLICES: 2;
  EPOCHS: 3;
  SHARERS: 2;
  STREAMS: 2;
  WRITESET_ENTRIES: 1;
  SLICE_CREDITS: 2;
  FLIT_CREDITS: 2;
  ACK_COUNT_MAX: 2;
  OUTSTANDING_MAX: 8;

  -- A write finds one sharer (mask 1 or 2) in the directory, and at most
  -- two writes are taken between fences. Both limits keep the state count
  -- near six million.
  WRITE_MASK_MAX: 2;
  WRITES_PER_EPOCH: 2;

  -- Each switch below puts back one fault that the checker can find. The
  -- checked model has them all off.
  DRAIN_DONE_ON_ENQUEUE: false;
  MARKER_PASSES_SKID: false;
  LATE_STRAY_ACK: false;
  FIFO_ONE_SHORT: false;

  -- Credit convention of the link controller. The unit is built for the
  -- first one (a credit for each consumed flit, none advertised after
  -- reset). The second returns a credit when a flit is received, the third
  -- advertises the buffers with credit pulses after reset.
  CREDIT_ON_CONSUME: 0;
  CREDIT_ON_RECEIPT: 1;
  CREDIT_ADVERTISED: 2;
  LINK_CREDITS: CREDIT_ON_CONSUME;

type
  slice_t: scalarset(SLICES);
  epoch_t: 0..EPOCHS-1;
  sharer_t: 0..SHARERS-1;
  stream_t: 0..STREAMS-1;
  mask_t: 0..3;
  count_t: 0..OUTSTANDING_MAX;

  skid_t: record
    valid: boolean;
    slice: slice_t;
    mask: mask_t;
    epoch: epoch_t;
  end;

  slice_phase_t: enum { IDLE, OPEN, CLOSED };
  writeset_t: record
    phase: slice_phase_t;
    stored: array [mask_t] of boolean;
    entries: 0..WRITESET_ENTRIES;
    overflow: boolean;
    sharer_union: mask_t;
  end;
  slice_state_t: record
    open: epoch_t;
    drain: epoch_t;
    credits: 0..SLICE_CREDITS;
    writesets: array [epoch_t] of writeset_t;
  end;

  flit_kind_t: enum { PAGE_LIST, INVALIDATE_ALL, DONE };
  flit_t: record
    kind: flit_kind_t;
    epoch: epoch_t;
    mask: mask_t;
    last: boolean;
    slice: slice_t;
  end;
  slice_fifo_t: record
    items: array [0..SLICE_CREDITS-1] of flit_t;
    length: 0..SLICE_CREDITS;
  end;
  link_buffer_t: record
    items: array [0..FLIT_CREDITS-1] of flit_t;
    length: 0..FLIT_CREDITS;
  end;

  fence_phase_t: enum { FREE, OPEN_EPOCH, CLOSED_EPOCH };
  ack_t: record
    valid: boolean;
    epoch: epoch_t;
    count: count_t;
  end;
  completion_t: record
    valid: boolean;
    epoch: epoch_t;
    overflow: boolean;
  end;

var
  -- ingress
  skids: array [stream_t] of skid_t;
  fence_waiting: boolean;
  sweeping: boolean;

  -- slices
  slices: array [slice_t] of slice_state_t;

  -- flit merge
  fifos: array [slice_t] of slice_fifo_t;
  output: flit_t;
  output_valid: boolean;
  flit_credits: 0..FLIT_CREDITS;

  -- fence unit
  open_epoch: epoch_t;
  fence_phase: array [epoch_t] of fence_phase_t;
  outstanding: array [epoch_t] of count_t;
  drain_done: array [epoch_t] of array [slice_t] of boolean;
  overflowed: array [epoch_t] of boolean;
  completion: completion_t;
  error_ack_underflow: boolean;
  error_ack_not_closed: boolean;
  error_credit_overflow: boolean;

  -- link controller and sharers
  link: link_buffer_t;
  credit_pulses: 0..FLIT_CREDITS;
  unacked: array [epoch_t] of count_t;
  stray: ack_t;

  -- checker and environment
  pending: array [slice_t] of array [epoch_t] of mask_t;
  overflow_seen: array [epoch_t] of boolean;
  next_completion: epoch_t;
  writes_left: 0..WRITES_PER_EPOCH;
  resets_left: 0..1;
  stray_left: 0..1;
  stray_sent: boolean;

-- sharer masks

function has(mask: mask_t; sharer: sharer_t): boolean;
begin
  return (mask >> sharer) % 2 = 1;
end;

function merged(a: mask_t; b: mask_t): mask_t;
var
  result: mask_t;
begin
  result := 0;
  for sharer: sharer_t do
    if has(a, sharer) | has(b, sharer) then
      result := result + (1 << sharer);
    end;
  end;
  return result;
end;

function without(a: mask_t; b: mask_t): mask_t;
var
  result: mask_t;
begin
  result := 0;
  for sharer: sharer_t do
    if has(a, sharer) & !has(b, sharer) then
      result := result + (1 << sharer);
    end;
  end;
  return result;
end;

function sharer_count(mask: mask_t): 0..SHARERS;
var
  result: 0..SHARERS;
begin
  result := 0;
  for sharer: sharer_t do
    if has(mask, sharer) then
      result := result + 1;
    end;
  end;
  return result;
end;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  return (epoch + 1) % EPOCHS;
end;

-- queues

procedure push_fifo(var fifo: slice_fifo_t; flit: flit_t);
begin
  assert fifo.length < SLICE_CREDITS - (FIFO_ONE_SHORT ? 1 : 0) "spine FIFO overrun";
  fifo.items[fifo.length] := flit;
  fifo.length := fifo.length + 1;
end;

procedure pop_fifo(var fifo: slice_fifo_t);
begin
  for index := 0 to SLICE_CREDITS - 1 do
    if index + 1 < fifo.length then
      fifo.items[index] := fifo.items[index + 1];
    end;
  end;
  fifo.length := fifo.length - 1;
  undefine fifo.items[fifo.length];
end;

procedure push_link(flit: flit_t);
begin
  assert link.length < FLIT_CREDITS "flit sent to a full link buffer";
  link.items[link.length] := flit;
  link.length := link.length + 1;
end;

procedure pop_link();
begin
  for index := 0 to FLIT_CREDITS - 1 do
    if index + 1 < link.length then
      link.items[index] := link.items[index + 1];
    end;
  end;
  link.length := link.length - 1;
  undefine link.items[link.length];
end;

-- write-sets

procedure open_writeset(var writeset: writeset_t);
begin
  writeset.phase := OPEN;
  for mask: mask_t do
    writeset.stored[mask] := false;
  end;
  writeset.entries := 0;
  writeset.overflow := false;
  writeset.sharer_union := 0;
end;

procedure free_writeset(var writeset: writeset_t);
begin
  undefine writeset;
  writeset.phase := IDLE;
end;

function write_in_flight(epoch: epoch_t): boolean;
begin
  for stream: stream_t do
    if skids[stream].valid then
      if skids[stream].epoch = epoch then
        return true;
      end;
    end;
  end;
  return false;
end;

-- fence unit

procedure take_ack(epoch: epoch_t; count: count_t);
begin
  if fence_phase[epoch] != CLOSED_EPOCH then
    error_ack_not_closed := true;
  elsif outstanding[epoch] < count then
    error_ack_underflow := true;
  else
    outstanding[epoch] := outstanding[epoch] - count;
  end;
end;

function quiescent(): boolean;
begin
  return !sweeping
    & !fence_waiting
    & !output_valid
    & !completion.valid
    & !stray.valid
    & link.length = 0
    & credit_pulses = 0
    & forall stream: stream_t do !skids[stream].valid end
    & forall slice: slice_t do fifos[slice].length = 0 end
    & forall epoch: epoch_t do fence_phase[epoch] != CLOSED_EPOCH & unacked[epoch] = 0 end;
end;

-- A credit pulse is taken in the same step that frees its buffer. Its delay
-- can only hold back later flits, which the checker already explores.
procedure return_flit_credit();
begin
  if flit_credits = FLIT_CREDITS then
    error_credit_overflow := true;
  else
    flit_credits := flit_credits + 1;
  end;
end;

-- reset

procedure reset_unit();
begin
  undefine skids;
  for stream: stream_t do
    skids[stream].valid := false;
  end;
  fence_waiting := false;

  undefine slices;
  for slice: slice_t do
    slices[slice].open := 0;
    slices[slice].drain := 0;
    slices[slice].credits := SLICE_CREDITS;
    for epoch: epoch_t do
      free_writeset(slices[slice].writesets[epoch]);
    end;
    open_writeset(slices[slice].writesets[0]);
  end;

  undefine fifos;
  for slice: slice_t do
    fifos[slice].length := 0;
  end;
  undefine output;
  output_valid := false;
  flit_credits := FLIT_CREDITS;

  open_epoch := 0;
  for epoch: epoch_t do
    fence_phase[epoch] := FREE;
    outstanding[epoch] := 0;
    overflowed[epoch] := false;
    for slice: slice_t do
      drain_done[epoch][slice] := false;
    end;
  end;
  fence_phase[0] := OPEN_EPOCH;
  undefine completion;
  completion.valid := false;
  error_ack_underflow := false;
  error_ack_not_closed := false;
  error_credit_overflow := false;

  undefine link;
  link.length := 0;
  credit_pulses := 0;
  if LINK_CREDITS = CREDIT_ADVERTISED then
    credit_pulses := FLIT_CREDITS;
  end;
  for epoch: epoch_t do
    unacked[epoch] := 0;
  end;
  undefine stray;
  stray.valid := false;

  for slice: slice_t do
    for epoch: epoch_t do
      pending[slice][epoch] := 0;
    end;
  end;
  for epoch: epoch_t do
    overflow_seen[epoch] := false;
  end;
  next_completion := 0;
  writes_left := WRITES_PER_EPOCH;
  stray_left := 0;
  stray_sent := false;
end;

startstate "reset"
begin
  reset_unit();
  sweeping := false;
  resets_left := 1;
end;

-- Reset once, in any state. An acknowledgment that the link controller
-- failed to discard may be left waiting on the port.
ruleset keep_stray: boolean; epoch: epoch_t do
  rule "reset in mid-traffic"
    resets_left > 0
  ==>
  begin
    reset_unit();
    sweeping := true;
    resets_left := 0;
    if keep_stray then
      stray.valid := true;
      stray.epoch := epoch;
      stray.count := 1;
      stray_sent := true;
    end;
    if LATE_STRAY_ACK then
      stray_left := 1;
    end;
  end;
end;

-- Every ready output rises in the cycle the sweep ends, so an
-- acknowledgment that waited through the sweep is taken then, before any
-- fence can have closed an epoch.
rule "directory sweep ends"
  sweeping
==>
begin
  sweeping := false;
  if stray.valid then
    take_ack(stray.epoch, stray.count);
    assert error_ack_not_closed "stray acknowledgment accepted after reset";
    cover "stray acknowledgment dropped" true;
    undefine stray;
    stray.valid := false;
  end;
end;

ruleset epoch: epoch_t; count: 1..ACK_COUNT_MAX do
  rule "stray acknowledgment arrives late"
    stray_left > 0 & !sweeping & !stray.valid
  ==>
  begin
    stray.valid := true;
    stray.epoch := epoch;
    stray.count := count;
    stray_left := 0;
    stray_sent := true;
  end;
end;

rule "stray acknowledgment taken"
  stray.valid & !sweeping
==>
begin
  take_ack(stray.epoch, stray.count);
  undefine stray;
  stray.valid := false;
end;

-- ingress

ruleset stream: stream_t; slice: slice_t; mask: 1..WRITE_MASK_MAX do
  rule "accept write"
    !sweeping & !skids[stream].valid & !fence_waiting & writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    skids[stream].valid := true;
    skids[stream].slice := slice;
    skids[stream].mask := mask;
    skids[stream].epoch := open_epoch;
  end;
end;

-- The fence unit closes the epoch in the cycle the fence is taken.
rule "accept fence"
  !sweeping & !fence_waiting & fence_phase[next_epoch(open_epoch)] = FREE
==>
var
  opening: epoch_t;
begin
  opening := next_epoch(open_epoch);
  assert outstanding[opening] = 0 & unacked[opening] = 0 & !overflowed[opening]
    & forall slice: slice_t do !drain_done[opening][slice] end
    "epoch reopened before it retired";
  fence_phase[open_epoch] := CLOSED_EPOCH;
  open_epoch := opening;
  fence_phase[open_epoch] := OPEN_EPOCH;
  fence_waiting := true;
  writes_left := WRITES_PER_EPOCH;
end;

-- slices

-- The slice pipeline keeps its order and never stalls, so a write is logged
-- when it leaves its skid buffer and a marker closes the epoch in every
-- slice at once.
ruleset stream: stream_t do
  rule "slice logs write"
    skids[stream].valid
  ==>
  var
    slice: slice_t;
    mask: mask_t;
    open: epoch_t;
  begin
    slice := skids[stream].slice;
    mask := skids[stream].mask;
    open := slices[slice].open;
    assert skids[stream].epoch = open "write logged outside the epoch of its fence";
    assert slices[slice].writesets[open].phase = OPEN "write-set not open";
    undefine skids[stream];
    skids[stream].valid := false;

    if slices[slice].writesets[open].overflow then
      overflow_seen[open] := true;
    elsif slices[slice].writesets[open].entries < WRITESET_ENTRIES then
      slices[slice].writesets[open].entries := slices[slice].writesets[open].entries + 1;
      slices[slice].writesets[open].stored[mask] := true;
    else
      slices[slice].writesets[open].overflow := true;
      undefine slices[slice].writesets[open].stored;
      undefine slices[slice].writesets[open].entries;
      overflow_seen[open] := true;
    end;
    slices[slice].writesets[open].sharer_union := merged(slices[slice].writesets[open].sharer_union, mask);
    pending[slice][open] := merged(pending[slice][open], mask);
  end;
end;

rule "slices take fence marker"
  fence_waiting
  & (MARKER_PASSES_SKID | forall stream: stream_t do !skids[stream].valid end)
==>
var
  open: epoch_t;
begin
  for slice: slice_t do
    open := slices[slice].open;
    assert next_epoch(open) = open_epoch "marker closes the wrong epoch";
    slices[slice].writesets[open].phase := CLOSED;
    undefine slices[slice].writesets[open].entries;

    open := next_epoch(open);
    assert slices[slice].writesets[open].phase = IDLE "epoch reopened before its drain ended";
    open_writeset(slices[slice].writesets[open]);
    slices[slice].open := open;
  end;
  fence_waiting := false;
end;

ruleset slice: slice_t do
  rule "slice drains one flit"
    slices[slice].writesets[slices[slice].drain].phase = CLOSED & slices[slice].credits > 0
  ==>
  var
    epoch: epoch_t;
    flit: flit_t;
    chosen: mask_t;
  begin
    epoch := slices[slice].drain;
    flit.epoch := epoch;
    flit.slice := slice;

    if slices[slice].writesets[epoch].overflow then
      flit.kind := INVALIDATE_ALL;
      flit.mask := slices[slice].writesets[epoch].sharer_union;
      flit.last := true;
    else
      chosen := 0;
      for mask: mask_t do
        if chosen = 0 & slices[slice].writesets[epoch].stored[mask] then
          chosen := mask;
        end;
      end;
      if chosen = 0 then
        flit.kind := DONE;
        undefine flit.mask;
        flit.last := true;
      else
        slices[slice].writesets[epoch].stored[chosen] := false;
        flit.kind := PAGE_LIST;
        flit.mask := chosen;
        flit.last := forall mask: mask_t do !slices[slice].writesets[epoch].stored[mask] end;
      end;
    end;

    push_fifo(fifos[slice], flit);
    slices[slice].credits := slices[slice].credits - 1;

    if DRAIN_DONE_ON_ENQUEUE & flit.last & flit.kind != DONE then
      drain_done[epoch][slice] := true;
    end;

    if flit.last then
      free_writeset(slices[slice].writesets[epoch]);
      slices[slice].drain := next_epoch(epoch);
    end;
  end;
end;

-- flit merge

-- Any slice may win the merge, which covers the round-robin order.
ruleset slice: slice_t do
  rule "merge takes done marker"
    fifos[slice].length > 0 & fifos[slice].items[0].kind = DONE
  ==>
  var
    epoch: epoch_t;
  begin
    epoch := fifos[slice].items[0].epoch;
    pop_fifo(fifos[slice]);
    slices[slice].credits := slices[slice].credits + 1;
    assert fence_phase[epoch] = CLOSED_EPOCH "done marker for an epoch that is not closed";
    assert !drain_done[epoch][slice] "second done marker";
    drain_done[epoch][slice] := true;
    cover "done marker taken" true;
  end;

  rule "merge loads output register"
    fifos[slice].length > 0 & fifos[slice].items[0].kind != DONE
    & !output_valid & flit_credits > 0
  ==>
  begin
    output := fifos[slice].items[0];
    output_valid := true;
    pop_fifo(fifos[slice]);
    slices[slice].credits := slices[slice].credits + 1;
    flit_credits := flit_credits - 1;
  end;
end;

rule "flit leaves output register"
  output_valid
==>
var
  epoch: epoch_t;
begin
  epoch := output.epoch;
  assert fence_phase[epoch] = CLOSED_EPOCH "flit for an epoch that is not closed";
  assert outstanding[epoch] + sharer_count(output.mask) <= OUTSTANDING_MAX "count out of range";
  outstanding[epoch] := outstanding[epoch] + sharer_count(output.mask);
  if output.kind = INVALIDATE_ALL then
    overflowed[epoch] := true;
    cover "invalidate-all sent" true;
  end;
  if output.last & !DRAIN_DONE_ON_ENQUEUE then
    assert !drain_done[epoch][output.slice] "second last flit";
    drain_done[epoch][output.slice] := true;
  end;

  push_link(output);
  if LINK_CREDITS = CREDIT_ON_RECEIPT then
    return_flit_credit();
  end;
  undefine output;
  output_valid := false;
end;

rule "advertised credit pulse"
  credit_pulses > 0 & !sweeping
==>
begin
  credit_pulses := credit_pulses - 1;
  return_flit_credit();
end;

-- link controller and sharers

rule "link consumes flit"
  link.length > 0
==>
var
  flit: flit_t;
begin
  flit := link.items[0];
  pop_link();
  if LINK_CREDITS != CREDIT_ON_RECEIPT then
    return_flit_credit();
  end;
  unacked[flit.epoch] := unacked[flit.epoch] + sharer_count(flit.mask);
  pending[flit.slice][flit.epoch] := without(pending[flit.slice][flit.epoch], flit.mask);
end;

ruleset epoch: epoch_t; count: 1..ACK_COUNT_MAX do
  rule "acknowledgment taken"
    !sweeping & !stray.valid & count <= unacked[epoch]
  ==>
  begin
    unacked[epoch] := unacked[epoch] - count;
    take_ack(epoch, count);
    cover "one acknowledgment for two invalidations" count = 2;
  end;
end;

-- retirement

-- Epochs are named by age. At each retirement every epoch number in the
-- state moves down by one, so the oldest epoch is always 0 and the rotations
-- of one state are explored once.
function older(epoch: epoch_t): epoch_t;
begin
  return (epoch + EPOCHS - 1) % EPOCHS;
end;

procedure rename_epochs();
begin
  for index := 0 to EPOCHS - 2 do
    fence_phase[index] := fence_phase[index + 1];
    outstanding[index] := outstanding[index + 1];
    drain_done[index] := drain_done[index + 1];
    overflowed[index] := overflowed[index + 1];
    unacked[index] := unacked[index + 1];
    overflow_seen[index] := overflow_seen[index + 1];
    for slice: slice_t do
      pending[slice][index] := pending[slice][index + 1];
      slices[slice].writesets[index] := slices[slice].writesets[index + 1];
    end;
  end;

  fence_phase[EPOCHS - 1] := FREE;
  outstanding[EPOCHS - 1] := 0;
  overflowed[EPOCHS - 1] := false;
  unacked[EPOCHS - 1] := 0;
  overflow_seen[EPOCHS - 1] := false;
  for slice: slice_t do
    drain_done[EPOCHS - 1][slice] := false;
    pending[slice][EPOCHS - 1] := 0;
    free_writeset(slices[slice].writesets[EPOCHS - 1]);
  end;

  open_epoch := older(open_epoch);
  next_completion := older(next_completion);
  if completion.valid then
    completion.epoch := older(completion.epoch);
  end;
  if stray.valid then
    stray.epoch := older(stray.epoch);
  end;
  for stream: stream_t do
    if skids[stream].valid then
      skids[stream].epoch := older(skids[stream].epoch);
    end;
  end;
  for slice: slice_t do
    slices[slice].open := older(slices[slice].open);
    slices[slice].drain := older(slices[slice].drain);
    for index := 0 to SLICE_CREDITS - 1 do
      if index < fifos[slice].length then
        fifos[slice].items[index].epoch := older(fifos[slice].items[index].epoch);
      end;
    end;
  end;
  if output_valid then
    output.epoch := older(output.epoch);
  end;
  for index := 0 to FLIT_CREDITS - 1 do
    if index < link.length then
      link.items[index].epoch := older(link.items[index].epoch);
    end;
  end;
end;

rule "retire oldest fence"
  !completion.valid
  & fence_phase[0] = CLOSED_EPOCH
  & outstanding[0] = 0
  & forall slice: slice_t do drain_done[0][slice] end
==>
begin
  for slice: slice_t do
    assert pending[slice][0] = 0 "completion before every sharer was invalidated";
    assert slices[slice].writesets[0].phase = IDLE "completion before the drain ended";
  end;
  assert !write_in_flight(0) "completion with a write of its epoch in flight";
  assert overflowed[0] = overflow_seen[0] "wrong overflow bit in completion";
  assert unacked[0] = 0 "completion with acknowledgments owed";

  completion.valid := true;
  completion.epoch := 0;
  completion.overflow := overflowed[0];
  rename_epochs();
end;

rule "completion taken"
  completion.valid
==>
begin
  assert completion.epoch = next_completion "completion out of fence order";
  next_completion := next_epoch(next_completion);
  undefine completion;
  completion.valid := false;
end;

-- properties

invariant "slice credits conserved"
  forall slice: slice_t do
    slices[slice].credits + fifos[slice].length = SLICE_CREDITS
  end;

invariant "flit credits conserved"
  LINK_CREDITS != CREDIT_ON_CONSUME
  | flit_credits + (output_valid ? 1 : 0) + link.length + credit_pulses = FLIT_CREDITS;

invariant "error flags only for stray acknowledgments"
  stray_sent | !(error_ack_underflow | error_ack_not_closed);

invariant "no credit overflow"
  !error_credit_overflow;

invariant "credits return when idle"
  !quiescent()
  | flit_credits = FLIT_CREDITS & forall slice: slice_t do slices[slice].credits = SLICE_CREDITS end;

cover "flit waits for a flit credit"
  flit_credits = 0
  & exists slice: slice_t do fifos[slice].length > 0 & fifos[slice].items[0].kind != DONE end;

cover "fence held while every other epoch is closed"
  !sweeping & !fence_waiting & fence_phase[next_epoch(open_epoch)] != FREE;

cover "completion held while the next fence could retire"
  completion.valid
  & fence_phase[0] = CLOSED_EPOCH
  & outstanding[0] = 0
  & forall slice: slice_t do drain_done[0][slice] end;
