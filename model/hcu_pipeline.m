-- ============================================================================
-- hcu_pipeline.m
-- Coalescing cache and one bank's pipeline, cycle by cycle
-- ============================================================================

const
  ENTRIES         : 5;
  GROUP           : 2;
  RESERVE         : 4;
  ROWS            : 2;
  OTHER_BINS      : 1;
  COUNT_MAX       : 2;
  UPDATE_BUDGET   : 5;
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
  Marker  : enum { NO_MARKER, COMMAND };
  Mode    : enum { RESET_CLEAR, RUN, DRAIN, FLUSH_READOUT, BIST_SETTLE };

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

function leaving_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entry[e].chosen then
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

function merging_items() : 0..GROUP;
var n : 0..GROUP;
begin
  n := 0;
  if merges_now() then
    for s : Slot do
      if combine.item[s] != NONE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function has_candidate() : boolean;
begin
  return exists e : Entry do entry[e].valid & !entry[e].chosen end;
end;

-- A flush and a BIST start drain alike, so the kind of command is chosen
-- when the drain ends, and every drain state is explored once
function drain_ends() : boolean;
begin
  return mode = DRAIN & free_entries() = ENTRIES
       & !pipe[0].valid & !pipe[1].valid & !pipe[2].valid & !pipe[3].valid;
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

-- A chosen entry leaves the age order, and its bits are cleared so that
-- states differing only in them compare equal
procedure choose(e : Entry);
begin
  entry[e].chosen := true;
  for f : Entry do
    older[e][f] := false;
    older[f][e] := false;
  end;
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

-- March C- leaves every word zero, and BIST discards every count
procedure march();
begin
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

-- Accepted total of every bin of the bank against its stored word and the
-- counts still on the way, in one pass over the state
function counts_match() : boolean;
var
  total : array[Bin] of Total;
  word  : Value;
begin
  for c : Bin do
    total[c] := 0;
  end;
  for e : Entry do
    if entry[e].valid then
      total[entry[e].bin] := total[entry[e].bin] + entry[e].sum;
    end;
  end;
  for s : Slot do
    if combine.item[s] != NONE then
      total[combine.item[s]] := total[combine.item[s]] + 1;
    end;
  end;
  for s := 0 to 2 do
    if pipe[s].valid & pipe[s].kind = UPDATE then
      total[pipe[s].row * HALVES + pipe[s].half] := total[pipe[s].row * HALVES + pipe[s].half] + pipe[s].delta;
    end;
  end;

  for c : Bin do
    if own_bank(c) & mode != RESET_CLEAR then
      word := committed(c);
      if isundefined(expect[c]) then
        if word = POISON | saturate(word + total[c]) != ghost[c] then
          return false;
        end;
      elsif word != expect[c] | saturate(total[c]) != ghost[c] then
        return false;
      end;
    end;
  end;
  return true;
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

ruleset first : Item; second : Item; marker : Marker; bist : boolean; ready : boolean do
rule "cycle"
    (first = NONE -> second = NONE)
  & (second != NONE -> first < second)
  & (marker != NO_MARKER -> first = NONE)
  & (bist -> first = NONE & marker = NO_MARKER)
  & (ready -> readout_count > 0)
  & accepted + (first != NONE ? 1 : 0) + (second != NONE ? 1 : 0) <= UPDATE_BUDGET
  & (bist -> drain_ends())
  & ((first != NONE | marker != NO_MARKER) -> can_load())
==>
var
  free        : 0..ENTRIES;
  merging     : boolean;
  loading     : boolean;
  draining    : boolean;
  phase       : Mode;
  front_busy  : boolean;
  pipe_busy   : boolean;
  in_flight   : 0..7;
  issue       : Operation;
  modified    : boolean;
  base        : Word;
  truth       : Word;
  result      : Word;
  read_data   : Word;
  found       : boolean;
  leaving     : 0..ENTRIES;
  items       : 0..GROUP;
  want        : boolean;
  has_first   : boolean;
  has_second  : boolean;
  victim      : Entry;
  partner     : Entry;
  first_bank  : boolean;
  b           : Bin;
  target      : Entry;
begin
  -- Every test below reads the registered state of the cycle, so each
  -- register is computed before the one it feeds is overwritten.
  free     := free_entries();
  merging  := merges_now();
  loading  := can_load();
  phase    := mode;
  draining := phase = DRAIN;

  front_busy := pipe[0].valid | pipe[1].valid | pipe[2].valid | pipe[3].valid;
  pipe_busy  := exists s : Stage do pipe[s].valid end;
  in_flight  := 0;
  for s := 0 to 1 do
    if pipe[s].valid & pipe[s].kind = READOUT then
      in_flight := in_flight + 1;
    end;
  end;

  issue.valid := false;
  undefine issue.kind;
  undefine issue.row;
  undefine issue.half;
  undefine issue.delta;
  undefine issue.data;
  undefine issue.word;

  -- ------------------------------------------------------------------
  -- c2 modify, with forwarding from c3 up to FORWARD_LAST
  -- ------------------------------------------------------------------
  modified := pipe[2].valid;
  if modified then
    base := pipe[2].data;
    found := false;
    for s := 3 to FORWARD_LAST do
      if !found & pipe[s].valid & pipe[s].row = pipe[2].row then
        base := pipe[s].word;
        found := true;
      end;
    end;

    if pipe[3].valid & pipe[3].row = pipe[2].row then
      truth := pipe[3].word;
    else
      truth := sram[pipe[2].row];
    end;

    for h : Half do
      assert base[h] != POISON "poison read used";
    end;
    assert base = truth "stale word used";

    result := base;
    switch pipe[2].kind
    case UPDATE:
      result[pipe[2].half] := saturate(base[pipe[2].half] + pipe[2].delta);
    case READOUT:
      assert readout_next = pipe[2].row "readout out of order";
      for h : Half do
        assert base[h] = expect[pipe[2].row * HALVES + h] "readout count wrong";
        undefine expect[pipe[2].row * HALVES + h];
        result[h] := 0;
      end;
      readout_count := readout_count + 1;
      if pipe[2].row < ROWS - 1 then
        readout_next := pipe[2].row + 1;
      else
        undefine readout_next;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- c0 read, the SRAM reads at the edge ending c0
  -- ------------------------------------------------------------------
  if pipe[0].valid then
    for h : Half do
      if pipe[3].valid & pipe[3].row = pipe[0].row then
        read_data[h] := POISON;
      else
        read_data[h] := sram[pipe[0].row][h];
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- SRAM write at the edge ending c3
  -- ------------------------------------------------------------------
  if pipe[3].valid then
    for h : Half do
      if pipe[3].kind != UPDATE | pipe[3].half = h then
        assert pipe[3].word[h] != POISON "poison stored";
        sram[pipe[3].row][h] := pipe[3].word[h];
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Stage registers, c5 down to c1
  -- ------------------------------------------------------------------
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  undefine pipe[4].kind;
  undefine pipe[4].half;
  if modified then
    pipe[3] := pipe[2];
    pipe[3].word := result;
    undefine pipe[3].data;
    undefine pipe[3].delta;
  else
    empty_stage(3);
  end;
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  if pipe[1].valid then
    pipe[1].data := read_data;
  end;

  -- ------------------------------------------------------------------
  -- Victims for the next cycle, from registered state
  -- ------------------------------------------------------------------

  -- Entries leaving now count as free, and every item of the merging group
  -- counts as a miss. The candidates are the entries not leaving, retired
  -- ones first, then the least recently updated, in the order before the
  -- merge.
  leaving := leaving_entries();
  items := merging_items();
  want := draining | free + leaving < RESERVE + items;

  has_first := false;
  has_second := false;
  if want then
    for e : Entry do
      if entry[e].valid & !entry[e].chosen then
        if forall f : Entry do
             (f = e | !entry[f].valid | entry[f].chosen
              | (entry[e].retired & !entry[f].retired)
              | (entry[e].retired = entry[f].retired & older[e][f]))
           end then
          victim := e;
          has_first := true;
        end;
      end;
    end;
  end;
  if has_first then
    first_bank := own_bank(entry[victim].bin);
    for e : Entry do
      if entry[e].valid & !entry[e].chosen & own_bank(entry[e].bin) != first_bank then
        if forall f : Entry do
             (f = e | !entry[f].valid | entry[f].chosen
              | own_bank(entry[f].bin) = first_bank
              | (entry[e].retired & !entry[f].retired)
              | (entry[e].retired = entry[f].retired & older[e][f]))
           end then
          partner := e;
          has_second := true;
        end;
      end;
    end;
  end;

  -- A waiting group that merges once the leaving entries are free needs
  -- the next victims behind them, or the stream of evictions breaks.
  if combine_has_items() & !merging & leaving > 0 & free + leaving >= GROUP & has_candidate() then
    assert has_first "eviction stream broken while a group waits";
  end;

  -- ------------------------------------------------------------------
  -- Merge, one group per cycle
  -- ------------------------------------------------------------------
  -- Entries leaving in this cycle are still valid here, so they are never
  -- allocated, and they stop matching.
  if merging then
    for s : Slot do
      if combine.item[s] != NONE then
        b := combine.item[s];
        found := false;
        for e : Entry do
          if entry[e].valid & !entry[e].retired & (LEAVER_MATCHES | !entry[e].chosen) & entry[e].bin = b then
            target := e;
            found := true;
          end;
        end;
        if found & entry[target].chosen then
          -- The add lands in the leaving entry and is freed with it
        else
          if found then
            entry[target].sum := entry[target].sum + 1;
          else
            for e : Entry do
              if !found & !entry[e].valid then
                target := e;
                found := true;
              end;
            end;
            assert found "count lost, no free entry";
            entry[target].valid := true;
            entry[target].bin   := b;
            entry[target].sum   := 1;
          end;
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
  -- Entries chosen last cycle leave
  -- ------------------------------------------------------------------
  for e : Entry do
    if entry[e].chosen then
      if own_bank(entry[e].bin) then
        assert !issue.valid "two evictions to one bank";
        issue.valid := true;
        issue.kind  := UPDATE;
        issue.row   := bin_row(entry[e].bin);
        issue.half  := bin_half(entry[e].bin);
        issue.delta := entry[e].sum;
      else
        other_bank[entry[e].bin] := saturate(other_bank[entry[e].bin] + entry[e].sum);
      end;
      empty_entry(e);
    end;
  end;

  if has_first then
    choose(victim);
  end;
  if has_second then
    choose(partner);
  end;

  -- ------------------------------------------------------------------
  -- Marker at the merge stage
  -- ------------------------------------------------------------------
  if combine.marker = COMMAND then
    mode := DRAIN;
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
  switch phase
  case DRAIN:
    if bist then
      -- The collars switch only when c0 to c5 are empty
      if pipe_busy then
        mode := BIST_SETTLE;
      else
        march();
      end;
    elsif free = ENTRIES & !front_busy then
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

  case BIST_SETTLE:
    if !pipe_busy then
      march();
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
    -- Words leaving c2 now are already counted in the readout queue
    if in_flight + readout_count < READOUT_DEPTH then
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
  counts_match();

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

liveness "link reopens" mode = RUN & !(combine_has_items() & !merges_now());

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

cover "entry kept by a quiet cache"
  mode = RUN & combine_empty() & leaving_entries() = 0 & has_candidate();

cover "leaving entries hold back a victim"
  mode = RUN & free_entries() < RESERVE & has_candidate()
  & free_entries() + leaving_entries() >= RESERVE + merging_items();

cover "merging items alone start an eviction"
  mode = RUN & has_candidate()
  & free_entries() + leaving_entries() >= RESERVE
  & free_entries() + leaving_entries() < RESERVE + merging_items();

cover "group waits behind leaving entries"
  mode = RUN & combine_has_items() & !merges_now() & leaving_entries() > 0
  & free_entries() + leaving_entries() >= GROUP & has_candidate();

cover "readout held by the port"
  mode = FLUSH_READOUT & readout_count = READOUT_DEPTH;
