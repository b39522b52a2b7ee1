-- Slice pipeline E2 to E5 with the repeat filter and the write-sets, cycle by cycle

const
  PAGES: 2;
  SHARERS: 2;
  EPOCHS: 2;
  FILTER_DEPTH: 1;
  GENERATION_BITS: 2;
  WRITESET_ENTRIES: 2;

  -- Each switch below puts back one fault that the checker can find. The
  -- checked model has them all off, with GENERATION_BITS at 2.
  FILTER_NOT_CLEARED: false;
  DIR_WRITE_KEEPS_FILTER: false;
  BYPASS_IGNORES_GENERATION: false;
  DIR_WRITE_AT_E4: false;
  UNION_SKIPS_STORED: false;

type
  page_t: 0..PAGES-1;
  sharer_t: 0..SHARERS-1;
  mask_t: 0..3;
  epoch_t: 0..EPOCHS-1;
  generation_t: 0..(1 << GENERATION_BITS) - 1;
  filter_index_t: 0..FILTER_DEPTH-1;
  address_t: 0..WRITESET_ENTRIES-1;

  item_kind_t: enum { WRITE, FENCE, DIR_WRITE };
  outcome_t: enum { MISS, REPEAT, LOG };

  -- A pipeline register. A field stays undefined until the stage that
  -- fills it, and for kinds of item that have no use for it.
  stage_t: record
    valid: boolean;
    kind: item_kind_t;
    page: page_t;
    replicated: boolean;
    mask: mask_t;
    generation: generation_t;
    filter_match: boolean;
    outcome: outcome_t;
    stored: boolean;
    address: address_t;
    epoch: epoch_t;
    expected_epoch: epoch_t;
    seen_before: boolean;
  end;

  filter_entry_t: record
    valid: boolean;
    page: page_t;
    generation: generation_t;
  end;

  directory_entry_t: record
    replicated: boolean;
    mask: mask_t;
  end;

  writeset_entry_t: record
    page: page_t;
    mask: mask_t;
  end;

  epoch_phase_t: enum { FREE, OPEN, CLOSING, CLOSED, DRAINING };
  writeset_t: record
    phase: epoch_phase_t;
    pointer: 0..WRITESET_ENTRIES;
    overflow: boolean;
    sharer_union: mask_t;
    entries: array [address_t] of writeset_entry_t;
  end;

  pair_set_t: array [page_t] of array [mask_t] of boolean;

var
  -- items in E3, E4 and E5 during the current cycle
  e3: stage_t;
  e4: stage_t;
  e5: stage_t;

  filter: array [filter_index_t] of filter_entry_t;
  filter_next: filter_index_t;
  directory: array [page_t] of directory_entry_t;

  open_epoch: epoch_t;
  writesets: array [epoch_t] of writeset_t;
  drain_epoch: epoch_t;

  -- sequential reference, updated as each item enters E2
  stream_epoch: epoch_t;
  reference_directory: array [page_t] of directory_entry_t;
  reference_pairs: array [epoch_t] of pair_set_t;
  reference_union: array [epoch_t] of mask_t;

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

function next_epoch(epoch: epoch_t): epoch_t;
begin
  return (epoch + 1) % EPOCHS;
end;

-- Generations are held as ages: 0 is the current generation, and every
-- stored age steps up by one, modulo the counter's range, when the
-- generation advances. A wrapped age reads as current, as a wrapped counter
-- would match.
function older_generation(value: generation_t): generation_t;
begin
  return (value + 1) % (1 << GENERATION_BITS);
end;

procedure clear_pairs(var pairs: pair_set_t);
begin
  for page: page_t do
    for mask: mask_t do
      pairs[page][mask] := false;
    end;
  end;
end;

procedure open_writeset(epoch: epoch_t);
begin
  undefine writesets[epoch];
  writesets[epoch].phase := OPEN;
  writesets[epoch].pointer := 0;
  writesets[epoch].overflow := false;
  writesets[epoch].sharer_union := 0;
end;

procedure free_writeset(epoch: epoch_t);
begin
  undefine writesets[epoch];
  writesets[epoch].phase := FREE;
end;

function is_write(stage: stage_t): boolean;
begin
  if stage.valid then
    return stage.kind = WRITE;
  end;
  return false;
end;

function clears_filter(stage: stage_t): boolean;
begin
  if !stage.valid then
    return false;
  end;
  if stage.kind = FENCE then
    return !FILTER_NOT_CLEARED;
  end;
  if stage.kind = DIR_WRITE then
    return !FILTER_NOT_CLEARED & !DIR_WRITE_KEEPS_FILTER;
  end;
  return false;
end;

-- A write ahead in E3 or E4 has not reached the filter yet.
function bypass_match(stage: stage_t; page: page_t): boolean;
begin
  if !is_write(stage) then
    return false;
  end;
  if stage.page != page then
    return false;
  end;
  return BYPASS_IGNORES_GENERATION | stage.generation = 0;
end;

-- Epochs are named relative to the open one. When a marker opens the next
-- epoch, every epoch number in the state moves down by one, so the open
-- epoch is always 0 and the rotations of one state are explored once.
function older(epoch: epoch_t): epoch_t;
begin
  return (epoch + EPOCHS - 1) % EPOCHS;
end;

procedure rename_stage(var stage: stage_t);
begin
  if !isundefined(stage.epoch) then
    stage.epoch := older(stage.epoch);
  end;
  if !isundefined(stage.expected_epoch) then
    stage.expected_epoch := older(stage.expected_epoch);
  end;
end;

procedure rename_epochs();
var
  first_writeset: writeset_t;
  first_pairs: pair_set_t;
  first_union: mask_t;
begin
  first_writeset := writesets[0];
  first_pairs := reference_pairs[0];
  first_union := reference_union[0];
  for index := 0 to EPOCHS - 2 do
    writesets[index] := writesets[index + 1];
    reference_pairs[index] := reference_pairs[index + 1];
    reference_union[index] := reference_union[index + 1];
  end;
  writesets[EPOCHS - 1] := first_writeset;
  reference_pairs[EPOCHS - 1] := first_pairs;
  reference_union[EPOCHS - 1] := first_union;

  open_epoch := older(open_epoch);
  drain_epoch := older(drain_epoch);
  stream_epoch := older(stream_epoch);
  rename_stage(e3);
  rename_stage(e4);
  rename_stage(e5);
end;

-- Each stage keeps only the fields that it and later stages read.

procedure keep_for_e3(var stage: stage_t);
begin
  if stage.valid & stage.kind = DIR_WRITE & !DIR_WRITE_AT_E4 then
    undefine stage.page;
    undefine stage.replicated;
    undefine stage.mask;
  end;
end;

procedure keep_for_e4(var stage: stage_t);
begin
  if is_write(stage) then
    undefine stage.filter_match;
    undefine stage.seen_before;
    undefine stage.replicated;
    if stage.outcome != LOG then
      undefine stage.mask;
      undefine stage.expected_epoch;
    end;
  end;
end;

procedure keep_for_e5(var stage: stage_t);
var
  kept: stage_t;
begin
  undefine kept;
  kept.valid := false;
  if stage.valid then
    if stage.kind = WRITE then
      if stage.outcome = LOG then
        if stage.stored then
          kept.valid := true;
          kept.kind := WRITE;
          kept.page := stage.page;
          kept.mask := stage.mask;
          kept.epoch := stage.epoch;
          kept.address := stage.address;
        end;
      end;
    elsif stage.kind = FENCE then
      kept.valid := true;
      kept.kind := FENCE;
      kept.epoch := stage.epoch;
    end;
  end;
  stage := kept;
end;

-- drain

-- No write reaches a write-set after its marker has left E5, so the whole
-- set is compared with the reference when its drain starts. The drain then
-- holds the SRAM until it ends, in any later cycle.
procedure check_writeset(epoch: epoch_t);
var
  found: pair_set_t;
  page: page_t;
  mask: mask_t;
begin
  clear_pairs(found);
  if !writesets[epoch].overflow then
    for address: address_t do
      if address < writesets[epoch].pointer then
        assert !isundefined(writesets[epoch].entries[address].page) "drain read an entry never written";
        page := writesets[epoch].entries[address].page;
        mask := writesets[epoch].entries[address].mask;
        assert reference_pairs[epoch][page][mask] "write-set holds a write that was not made";
        cover "page and mask logged twice in one epoch" found[page][mask];
        found[page][mask] := true;
      end;
    end;
    assert found = reference_pairs[epoch] "a write that hit is missing from the write-set";
  end;
  assert writesets[epoch].sharer_union = reference_union[epoch] "sharer union wrong";
end;

-- One clock cycle. The stages work on the registers as they stand at the
-- start of the cycle, and the filter, generation, directory and pipeline
-- registers take their new values at its end.
procedure clock(incoming: stage_t; drain_ends: boolean);
var
  current: stage_t;
  insert: boolean;
  insert_page: page_t;
  insert_generation: generation_t;
  clear_entries: boolean;
  opened: boolean;
  advance: boolean;
  dir_write: boolean;
  dir_page: page_t;
  dir_entry: directory_entry_t;
  entry_match: boolean;
  epoch: epoch_t;
begin
  insert := false;
  clear_entries := false;
  opened := false;
  advance := false;
  dir_write := false;
  undefine insert_page;
  undefine insert_generation;
  undefine dir_page;
  undefine dir_entry;

  -- E2: filter compare, directory read or write, generation
  current := incoming;
  if current.valid then
    if current.kind = WRITE then
      current.generation := 0;
      entry_match := exists index: filter_index_t do
          filter[index].valid & filter[index].page = current.page & filter[index].generation = 0
        end;
      current.filter_match := entry_match | bypass_match(e3, current.page) | bypass_match(e4, current.page);
      cover "repeat seen only through the bypass" current.filter_match & !entry_match;
      cover "repeat found in the entry that a write in E4 replaces"
        is_write(e4) & e4.outcome != REPEAT & e4.page != current.page
        & filter[filter_next].valid & filter[filter_next].page = current.page
        & filter[filter_next].generation = 0;
      cover "older generation of the page still in the filter"
        exists index: filter_index_t do
          filter[index].valid & filter[index].page = current.page & filter[index].generation != 0
        end;
      current.replicated := directory[current.page].replicated;
      if current.replicated then
        current.mask := directory[current.page].mask;
      end;

      assert current.replicated = reference_directory[current.page].replicated
        & (!current.replicated | current.mask = reference_directory[current.page].mask)
        "write read a stale directory entry";
      current.expected_epoch := stream_epoch;
      if reference_directory[current.page].replicated then
        current.seen_before := reference_pairs[stream_epoch][current.page][current.mask];
        reference_pairs[stream_epoch][current.page][current.mask] := true;
        reference_union[stream_epoch] := merged(reference_union[stream_epoch], current.mask);
      end;
    elsif current.kind = FENCE then
      advance := true;
      stream_epoch := next_epoch(stream_epoch);
      clear_pairs(reference_pairs[stream_epoch]);
      reference_union[stream_epoch] := 0;
    else
      advance := !DIR_WRITE_KEEPS_FILTER;
      dir_entry.replicated := current.replicated;
      if current.replicated then
        dir_entry.mask := current.mask;
      end;
      if !DIR_WRITE_AT_E4 then
        dir_write := true;
        dir_page := current.page;
      end;
      reference_directory[current.page] := dir_entry;
    end;
  end;

  -- E3: repeat decision, ahead of the directory result
  if is_write(e3) then
    if e3.filter_match then
      e3.outcome := REPEAT;
      assert !e3.replicated | e3.seen_before
        "write dropped as a repeat before its page and mask were logged in its epoch";
      cover "write dropped as a repeat" e3.replicated;
      cover "write that would miss dropped as a repeat" !e3.replicated;
    elsif !e3.replicated then
      e3.outcome := MISS;
      cover "write missed" true;
    else
      e3.outcome := LOG;
    end;
  end;

  -- E4: write-set address and overflow, filter insert, epoch switch
  if e4.valid then
    if e4.kind = WRITE & e4.outcome = MISS then
      insert := true;
      insert_page := e4.page;
      insert_generation := e4.generation;
    elsif e4.kind = WRITE & e4.outcome = LOG then
      epoch := open_epoch;
      assert epoch = e4.expected_epoch "write logged in the wrong epoch";
      e4.epoch := epoch;
      if writesets[epoch].pointer < WRITESET_ENTRIES then
        e4.stored := true;
        e4.address := writesets[epoch].pointer;
        writesets[epoch].pointer := writesets[epoch].pointer + 1;
      else
        e4.stored := false;
        writesets[epoch].overflow := true;
        cover "write-set overflowed" true;
      end;
      if !UNION_SKIPS_STORED | !e4.stored then
        writesets[epoch].sharer_union := merged(writesets[epoch].sharer_union, e4.mask);
      end;
      insert := true;
      insert_page := e4.page;
      insert_generation := e4.generation;
    elsif e4.kind = FENCE then
      e4.epoch := open_epoch;
      writesets[open_epoch].phase := CLOSING;
      open_epoch := next_epoch(open_epoch);
      assert writesets[open_epoch].phase = FREE "epoch reopened before its drain ended";
      open_writeset(open_epoch);
      opened := true;
    elsif e4.kind = DIR_WRITE & DIR_WRITE_AT_E4 then
      dir_write := true;
      dir_page := e4.page;
      dir_entry.replicated := e4.replicated;
      if e4.replicated then
        dir_entry.mask := e4.mask;
      end;
    end;
    clear_entries := clears_filter(e4);
  end;

  -- drain
  if writesets[drain_epoch].phase = CLOSED then
    cover "overflowed epoch drained" writesets[drain_epoch].overflow;
    check_writeset(drain_epoch);
    writesets[drain_epoch].phase := DRAINING;
  elsif writesets[drain_epoch].phase = DRAINING & drain_ends then
    free_writeset(drain_epoch);
    drain_epoch := next_epoch(drain_epoch);
  end;

  -- E5: write-set SRAM write, end of a closed epoch
  if e5.valid then
    if e5.kind = WRITE then
      assert writesets[e5.epoch].phase = OPEN | writesets[e5.epoch].phase = CLOSING
        "write to a write-set that is being drained";
      writesets[e5.epoch].entries[e5.address].page := e5.page;
      writesets[e5.epoch].entries[e5.address].mask := e5.mask;
    end;
    if e5.kind = FENCE then
      writesets[e5.epoch].phase := CLOSED;
    end;
  end;

  -- end of cycle
  if clear_entries then
    for index: filter_index_t do
      undefine filter[index];
      filter[index].valid := false;
    end;
    filter_next := 0;
  elsif insert then
    filter[filter_next].valid := true;
    filter[filter_next].page := insert_page;
    filter[filter_next].generation := insert_generation;
    filter_next := (filter_next + 1) % FILTER_DEPTH;
  end;
  if dir_write then
    directory[dir_page] := dir_entry;
  end;

  e5 := e4;
  keep_for_e5(e5);
  e4 := e3;
  keep_for_e4(e4);
  e3 := current;
  keep_for_e3(e3);

  if advance then
    for index: filter_index_t do
      if filter[index].valid then
        filter[index].generation := older_generation(filter[index].generation);
      end;
    end;
    if is_write(e3) then
      e3.generation := older_generation(e3.generation);
    end;
    if is_write(e4) then
      e4.generation := older_generation(e4.generation);
    end;
  end;

  if opened then
    rename_epochs();
  end;
end;

startstate "after reset and sweep"
begin
  undefine e3;
  e3.valid := false;
  undefine e4;
  e4.valid := false;
  undefine e5;
  e5.valid := false;

  undefine filter;
  for index: filter_index_t do
    filter[index].valid := false;
  end;
  filter_next := 0;
  undefine directory;
  for page: page_t do
    directory[page].replicated := false;
  end;

  open_epoch := 0;
  for epoch: epoch_t do
    free_writeset(epoch);
  end;
  open_writeset(0);
  drain_epoch := 0;

  stream_epoch := 0;
  reference_directory := directory;
  for epoch: epoch_t do
    clear_pairs(reference_pairs[epoch]);
    reference_union[epoch] := 0;
  end;
end;

-- inputs, one item a cycle (a directory read acts as a bubble here)

ruleset drain_ends: boolean do
  rule "bubble"
    !drain_ends | writesets[drain_epoch].phase = DRAINING
  ==>
  var
    item: stage_t;
  begin
    undefine item;
    item.valid := false;
    clock(item, drain_ends);
  end;

  -- The spine takes a fence only when the epoch that it opens is free.
  rule "fence marker"
    (!drain_ends | writesets[drain_epoch].phase = DRAINING)
    & writesets[next_epoch(stream_epoch)].phase = FREE
  ==>
  var
    item: stage_t;
  begin
    undefine item;
    item.valid := true;
    item.kind := FENCE;
    clock(item, drain_ends);
  end;
end;

ruleset drain_ends: boolean; page: page_t do
  rule "write"
    !drain_ends | writesets[drain_epoch].phase = DRAINING
  ==>
  var
    item: stage_t;
  begin
    undefine item;
    item.valid := true;
    item.kind := WRITE;
    item.page := page;
    clock(item, drain_ends);
  end;
end;

-- A load writes an invalid entry, sharer 0 alone (mask 1) or both sharers
-- (mask 3), so it can add a sharer to a page that is already logged.
ruleset drain_ends: boolean; page: page_t; sharers: 0..2 do
  rule "directory write"
    !drain_ends | writesets[drain_epoch].phase = DRAINING
  ==>
  var
    item: stage_t;
  begin
    undefine item;
    item.valid := true;
    item.kind := DIR_WRITE;
    item.page := page;
    item.replicated := sharers > 0;
    if sharers = 1 then
      item.mask := 1;
    elsif sharers = 2 then
      item.mask := 3;
    end;
    clock(item, drain_ends);
  end;
end;
