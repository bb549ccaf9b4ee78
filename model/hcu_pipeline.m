-- ============================================================================
-- hcu_pipeline.m
-- Coalescing cache and one bank's pipeline, cycle by cycle
-- ============================================================================

const
  ENTRIES         : 4;
  GROUP           : 2;
  RESERVE         : 2;
  ROWS            : 2;
  OTHER_BINS      : 1;
  COUNT_MAX       : 2;
  UPDATE_BUDGET   : 4;
  RETIRE_AT       : 2;
  FORWARD_LAST    : 5;
  READOUT_DEPTH   : 1;
  TEST_AT_COMBINE : false;
  LEAVER_MATCHES  : false;

  HALVES          : 2;
  OWN_BINS        : ROWS * HALVES;
  BINS            : OWN_BINS + OTHER_BINS;
  NONE            : BINS;
  POISON          : COUNT_MAX + 1;
  LAST_STAGE      : 5;

type
  Entry   : scalarset(ENTRIES);
  Slot    : 0..GROUP - 1;
  Row     : 0..ROWS - 1;
  Half    : 0..HALVES - 1;
  Bin     : 0..BINS - 1;
  Item    : 0..NONE;
  Value   : 0..POISON;
  Count   : 0..COUNT_MAX;
  Sum     : 0..RETIRE_AT;
  Total   : 0..31;
  Word    : array[Half] of Value;
  Stage   : 0..LAST_STAGE;
  Kind    : enum { UPDATE, READOUT };
  Marker  : enum { NO_MARKER, FLUSH, BIST };
  Mode    : enum { RESET_CLEAR, RUN, FLUSH_DRAIN, FLUSH_READOUT, BIST_DRAIN };

  CacheEntry : record
    valid   : boolean;
    retired : boolean;
    chosen  : boolean;
    bin     : Bin;
    sum     : Sum;
  end;

  Operation : record
    valid   : boolean;
    kind    : Kind;
    row     : Row;
    half    : Half;
    delta   : Sum;
    data    : Word;
    word    : Word;
  end;

var
  mode          : Mode;
  sweep_row     : Row;
  entry         : array[Entry] of CacheEntry;
  older         : array[Entry] of array[Entry] of boolean;
  combine       : record marker : Marker; item : array[Slot] of Item; end;
  pipe          : array[Stage] of Operation;
  sram          : array[Row] of Word;
  readout_count : 0..READOUT_DEPTH;
  accepted      : 0..UPDATE_BUDGET;
  readout_next  : Row;
  ghost         : array[Bin] of Count;
  expect        : array[Bin] of Count;
  other_bank    : array[Bin] of Count;

-- ============================================================================
-- Helpers
-- ============================================================================

function saturate(total : Total) : Count;
begin
  if total > COUNT_MAX then
    return COUNT_MAX;
  end;
  return total;
end;

function bin_row(b : Bin) : Row;
begin
  return b / HALVES;
end;

function bin_half(b : Bin) : Half;
begin
  return b % HALVES;
end;

function own_bank(b : Bin) : boolean;
begin
  return b < OWN_BINS;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if !entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function combine_empty() : boolean;
begin
  return combine.marker = NO_MARKER & forall s : Slot do combine.item[s] = NONE end;
end;

function combine_has_items() : boolean;
begin
  return exists s : Slot do combine.item[s] != NONE end;
end;

-- Merge stage test, made from registered state
function merges_now() : boolean;
begin
  return combine_has_items() & (TEST_AT_COMBINE | free_entries() >= GROUP);
end;

function link_open() : boolean;
begin
  return mode = RUN & combine.marker = NO_MARKER;
end;

function can_load() : boolean;
begin
  return link_open()
       & (combine_empty() | merges_now())
       & (!TEST_AT_COMBINE | free_entries() >= GROUP);
end;

procedure empty_entry(e : Entry);
begin
  entry[e].valid   := false;
  entry[e].retired := false;
  entry[e].chosen  := false;
  undefine entry[e].bin;
  undefine entry[e].sum;
  for f : Entry do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

procedure empty_stage(s : Stage);
begin
  pipe[s].valid := false;
  undefine pipe[s].kind;
  undefine pipe[s].row;
  undefine pipe[s].half;
  undefine pipe[s].delta;
  undefine pipe[s].data;
  undefine pipe[s].word;
end;

-- Most recently updated goes last in the age order
procedure touch(e : Entry);
begin
  for f : Entry do
    if f != e then
      older[e][f] := false;
      older[f][e] := entry[f].valid;
    end;
  end;
end;

-- Counts not yet in the stored word of a bin
function pending(b : Bin) : Total;
var n : Total;
begin
  n := 0;
  for e : Entry do
    if entry[e].valid & entry[e].bin = b then
      n := n + entry[e].sum;
    end;
  end;
  for s : Slot do
    if combine.item[s] = b then
      n := n + 1;
    end;
  end;
  if own_bank(b) then
    for s := 0 to 2 do
      if pipe[s].valid & pipe[s].kind = UPDATE & pipe[s].row = bin_row(b) & pipe[s].half = bin_half(b) then
        n := n + pipe[s].delta;
      end;
    end;
  end;
  return n;
end;

-- Word after every older operation, the one that c2 must use
function current(r : Row; h : Half) : Value;
begin
  if pipe[3].valid & pipe[3].row = r then
    return pipe[3].word[h];
  end;
  return sram[r][h];
end;

function committed(b : Bin) : Value;
begin
  return current(bin_row(b), bin_half(b));
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  mode := RESET_CLEAR;
  undefine sweep_row;
  for e : Entry do
    empty_entry(e);
  end;
  combine.marker := NO_MARKER;
  for s : Slot do
    combine.item[s] := NONE;
  end;
  for s : Stage do
    empty_stage(s);
  end;

  -- SRAM contents are unknown until the clear after reset
  for r : Row do
    for h : Half do
      sram[r][h] := POISON;
    end;
  end;

  readout_count := 0;
  accepted := 0;
  undefine readout_next;
  for b : Bin do
    ghost[b] := 0;
    undefine expect[b];
    other_bank[b] := 0;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset first : Item; second : Item; marker : Marker; ready : boolean do
rule "cycle"
    (first = NONE -> second = NONE)
  & (second != NONE -> first < second)
  & (marker != NO_MARKER -> first = NONE)
  & ((first != NONE | marker != NO_MARKER) -> can_load())
  & accepted + (first != NONE ? 1 : 0) + (second != NONE ? 1 : 0) <= UPDATE_BUDGET
  & (ready -> readout_count > 0)
==>
var
  stage      : array[Stage] of Operation;
  memory     : array[Row] of Word;
  cache      : array[Entry] of CacheEntry;
  age        : array[Entry] of array[Entry] of boolean;
  free       : 0..ENTRIES;
  merging    : boolean;
  loading    : boolean;
  draining   : boolean;
  phase      : Mode;
  issue      : Operation;
  base       : Word;
  truth      : Word;
  result     : Word;
  found      : boolean;
  victim     : Entry;
  has_first  : boolean;
  first_bank : boolean;
  in_flight  : 0..7;
  b          : Bin;
  target     : Entry;
begin
  stage    := pipe;
  memory   := sram;
  cache    := entry;
  age      := older;
  free     := free_entries();
  merging  := merges_now();
  loading  := can_load();
  phase    := mode;
  draining := phase = FLUSH_DRAIN | phase = BIST_DRAIN;

  issue.valid := false;
  undefine issue.kind;
  undefine issue.row;
  undefine issue.half;
  undefine issue.delta;
  undefine issue.data;
  undefine issue.word;

  -- ------------------------------------------------------------------
  -- SRAM write at the edge ending c3
  -- ------------------------------------------------------------------
  if stage[3].valid then
    for h : Half do
      if stage[3].kind != UPDATE | stage[3].half = h then
        assert stage[3].word[h] != POISON "poison stored";
        sram[stage[3].row][h] := stage[3].word[h];
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- c2 modify, with forwarding from c3 up to FORWARD_LAST
  -- ------------------------------------------------------------------
  if stage[2].valid then
    base := stage[2].data;
    found := false;
    for s := 3 to FORWARD_LAST do
      if !found & stage[s].valid & stage[s].row = stage[2].row then
        base := stage[s].word;
        found := true;
      end;
    end;

    if stage[3].valid & stage[3].row = stage[2].row then
      truth := stage[3].word;
    else
      truth := memory[stage[2].row];
    end;

    for h : Half do
      assert base[h] != POISON "poison read used";
    end;
    assert base = truth "stale word used";

    result := base;
    switch stage[2].kind
    case UPDATE:
      result[stage[2].half] := saturate(base[stage[2].half] + stage[2].delta);
    case READOUT:
      assert readout_next = stage[2].row "readout out of order";
      for h : Half do
        assert base[h] = expect[stage[2].row * HALVES + h] "readout count wrong";
        undefine expect[stage[2].row * HALVES + h];
        result[h] := 0;
      end;
      readout_count := readout_count + 1;
      if stage[2].row < ROWS - 1 then
        readout_next := stage[2].row + 1;
      else
        undefine readout_next;
      end;
    end;

    pipe[3] := stage[2];
    pipe[3].word := result;
    undefine pipe[3].data;
    undefine pipe[3].delta;
  else
    empty_stage(3);
  end;

  -- ------------------------------------------------------------------
  -- Write history c4 and c5
  -- ------------------------------------------------------------------
  pipe[5] := stage[4];
  pipe[4] := stage[3];
  undefine pipe[4].kind;
  undefine pipe[4].half;

  -- ------------------------------------------------------------------
  -- c1 data register and c0 read, the SRAM reads at the edge ending c0
  -- ------------------------------------------------------------------
  pipe[2] := stage[1];
  pipe[1] := stage[0];
  if stage[0].valid then
    for h : Half do
      if stage[3].valid & stage[3].row = stage[0].row then
        pipe[1].data[h] := POISON;
      else
        pipe[1].data[h] := memory[stage[0].row][h];
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Entries chosen last cycle leave
  -- ------------------------------------------------------------------
  for e : Entry do
    if cache[e].chosen then
      if own_bank(cache[e].bin) then
        assert !issue.valid "two evictions to one bank";
        issue.valid := true;
        issue.kind  := UPDATE;
        issue.row   := bin_row(cache[e].bin);
        issue.half  := bin_half(cache[e].bin);
        issue.delta := cache[e].sum;
      else
        other_bank[cache[e].bin] := saturate(other_bank[cache[e].bin] + cache[e].sum);
      end;
      empty_entry(e);
    end;
  end;

  -- ------------------------------------------------------------------
  -- Merge, one group per cycle
  -- ------------------------------------------------------------------
  if merging then
    for s : Slot do
      if combine.item[s] != NONE then
        b := combine.item[s];
        found := false;
        for e : Entry do
          if cache[e].valid & !cache[e].retired & (LEAVER_MATCHES | !cache[e].chosen) & cache[e].bin = b then
            target := e;
            found := true;
          end;
        end;
        if found & cache[target].chosen then
          -- The add lands in the leaving entry and is freed with it
        elsif found then
          entry[target].sum := entry[target].sum + 1;
        else
          for e : Entry do
            if !found & !cache[e].valid & !entry[e].valid then
              target := e;
              found := true;
            end;
          end;
          assert found "count lost, no free entry";
          entry[target].valid := true;
          entry[target].bin   := b;
          entry[target].sum   := 1;
        end;
        if entry[target].valid then
          if entry[target].sum >= RETIRE_AT then
            entry[target].retired := true;
          end;
          touch(target);
        end;
      end;
    end;
    for s : Slot do
      combine.item[s] := NONE;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Victims for the next cycle, from registered state
  -- ------------------------------------------------------------------

  -- Evictions run during a drain or below the reserve, retired entries
  -- first, then the least recently updated. Entries leaving in this cycle
  -- are still valid here and must be skipped.
  has_first := false;
  for e : Entry do
    if cache[e].valid & !cache[e].chosen & (draining | free < RESERVE) then
      if forall f : Entry do
           (f = e | !cache[f].valid | cache[f].chosen
            | !(draining | free < RESERVE)
            | (cache[e].retired & !cache[f].retired)
            | (cache[e].retired = cache[f].retired & age[e][f]))
         end then
        victim := e;
        has_first := true;
      end;
    end;
  end;
  if has_first then
    entry[victim].chosen := true;
    first_bank := own_bank(cache[victim].bin);
    for e : Entry do
      if cache[e].valid & !cache[e].chosen & own_bank(cache[e].bin) != first_bank
         & (draining | free < RESERVE) then
        if forall f : Entry do
             (f = e | !cache[f].valid | cache[f].chosen
              | own_bank(cache[f].bin) = first_bank
              | !(draining | free < RESERVE)
              | (cache[e].retired & !cache[f].retired)
              | (cache[e].retired = cache[f].retired & age[e][f]))
           end then
          entry[e].chosen := true;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Marker at the merge stage
  -- ------------------------------------------------------------------
  if combine.marker = FLUSH then
    mode := FLUSH_DRAIN;
    combine.marker := NO_MARKER;
  elsif combine.marker = BIST then
    mode := BIST_DRAIN;
    combine.marker := NO_MARKER;
  end;

  -- ------------------------------------------------------------------
  -- Combine register load, counted as accepted
  -- ------------------------------------------------------------------
  if loading then
    combine.item[0] := first;
    combine.item[1] := second;
    combine.marker  := marker;
    for s : Slot do
      if combine.item[s] != NONE then
        ghost[combine.item[s]] := saturate(ghost[combine.item[s]] + 1);
        accepted := accepted + 1;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Clear, flush and BIST sequencing
  -- ------------------------------------------------------------------
  in_flight := readout_count;
  for s := 0 to 1 do
    if stage[s].valid & stage[s].kind = READOUT then
      in_flight := in_flight + 1;
    end;
  end;

  switch phase
  case FLUSH_DRAIN:
    if free = ENTRIES & !stage[0].valid & !stage[1].valid & !stage[2].valid & !stage[3].valid then
      mode := FLUSH_READOUT;
      sweep_row := 0;
      readout_next := 0;

      -- Counts from here on belong to the next interval
      for c : Bin do
        if own_bank(c) then
          expect[c] := ghost[c];
        else
          assert other_bank[c] = ghost[c] "other bank count wrong";
          other_bank[c] := 0;
        end;
        ghost[c] := 0;
      end;
      accepted := 0;
    end;

  case BIST_DRAIN:
    if free = ENTRIES & forall s : Stage do !stage[s].valid end then
      -- March C- leaves every word zero
      for r : Row do
        for h : Half do
          sram[r][h] := 0;
        end;
      end;
      for c : Bin do
        ghost[c] := 0;
        other_bank[c] := 0;
      end;
      accepted := 0;
      mode := RUN;
    end;

  case RESET_CLEAR:
    -- The collars write zero to every row (element w0 of the march)
    for r : Row do
      for h : Half do
        sram[r][h] := 0;
      end;
    end;
    mode := RUN;

  case FLUSH_READOUT:
    if in_flight < READOUT_DEPTH then
      assert !issue.valid "readout meets an eviction";
      issue.valid := true;
      issue.kind  := READOUT;
      issue.row   := sweep_row;
      if sweep_row = ROWS - 1 then
        mode := RUN;
        undefine sweep_row;
      else
        sweep_row := sweep_row + 1;
      end;
    end;
  end;

  pipe[0] := issue;

  -- ------------------------------------------------------------------
  -- Readout port
  -- ------------------------------------------------------------------
  if ready then
    readout_count := readout_count - 1;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "counts match"
  forall b : Bin do
    (own_bank(b) & mode != RESET_CLEAR)
      -> (isundefined(expect[b])
            -> (committed(b) != POISON & saturate(committed(b) + pending(b)) = ghost[b]))
       & (!isundefined(expect[b])
            -> (committed(b) = expect[b] & saturate(pending(b)) = ghost[b]))
  end;

invariant "other bank counts match"
  forall b : Bin do
    !own_bank(b) -> saturate(other_bank[b] + pending(b)) = ghost[b]
  end;

invariant "one live entry per bin"
  forall e : Entry do
    forall f : Entry do
      (e != f & entry[e].valid & entry[f].valid & !entry[e].retired & !entry[f].retired)
        -> entry[e].bin != entry[f].bin
    end
  end;

liveness "link reopens" mode = RUN & combine_empty();

-- ============================================================================
-- Cases that must be reached
-- ============================================================================

cover "read meets a write and forwarding replaces it"
  pipe[2].valid & pipe[2].kind = UPDATE & pipe[2].data[0] = POISON;

cover "forwarding from c5"
  pipe[2].valid & pipe[2].kind = UPDATE & pipe[5].valid & pipe[5].row = pipe[2].row
  & !(pipe[3].valid & pipe[3].row = pipe[2].row) & !(pipe[4].valid & pipe[4].row = pipe[2].row);

cover "both halves of one word in flight"
  pipe[0].valid & pipe[0].kind = UPDATE & pipe[2].valid & pipe[2].kind = UPDATE
  & pipe[0].row = pipe[2].row & pipe[0].half != pipe[2].half;

cover "merge waits for free entries"
  combine_has_items() & free_entries() < GROUP;

cover "two evictions in one cycle"
  exists e : Entry do exists f : Entry do
    e != f & entry[e].chosen & entry[f].chosen
  end end;

cover "hit races a leaving entry"
  merges_now() & exists e : Entry do exists s : Slot do
    entry[e].chosen & !entry[e].retired & combine.item[s] = entry[e].bin
  end end;

cover "retired entry beside a new entry of its bin"
  exists e : Entry do exists f : Entry do
    e != f & entry[e].valid & entry[f].valid & entry[e].retired & !entry[f].retired
    & entry[e].bin = entry[f].bin
  end end;

cover "counter saturates"
  pipe[2].valid & pipe[2].kind = UPDATE
  & current(pipe[2].row, pipe[2].half) + pipe[2].delta > COUNT_MAX;

cover "readout held by the port"
  mode = FLUSH_READOUT & readout_count = READOUT_DEPTH;
