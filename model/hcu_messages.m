-- ============================================================================
-- hcu_messages.m
-- Messages of one slice, from spine to SRAM
-- ============================================================================

const
  BANKS           : 2;
  ROWS            : 2;
  ENTRIES         : 3;
  GROUP           : 2;
  LINK_DEPTH      : 2;
  PIPE_DEPTH      : 2;
  READOUT_DEPTH   : 2;
  COUNT_MAX       : 2;
  RETIRE_AT       : 2;
  UPDATE_BUDGET   : 3;
  MARKER_IN_BAND  : true;
  BIST_WAITS_PIPE : true;

  HALVES          : 2;
  WORDS           : BANKS * ROWS;
  BINS            : WORDS * HALVES;
  NONE            : BINS;
  POISON          : COUNT_MAX + 1;

type
  Entry    : scalarset(ENTRIES);
  Bank     : 0..BANKS - 1;
  Row      : 0..ROWS - 1;
  Half     : 0..HALVES - 1;
  WordAddr : 0..WORDS - 1;
  Bin      : 0..BINS - 1;
  Item     : 0..NONE;
  Slot     : 0..GROUP - 1;
  Value    : 0..POISON;
  Count    : 0..COUNT_MAX;
  Sum      : 0..RETIRE_AT;
  Total    : 0..31;
  Word     : array[Half] of Value;
  Place    : 0..PIPE_DEPTH - 1;

  LinkKind : enum { GROUP_MSG, FLUSH_MSG, BIST_MSG };
  OpKind   : enum { UPDATE, READOUT };
  Phase    : enum { ISSUED, HAS_DATA, WRITTEN };
  Status   : enum { NO_STATUS, CLEAR_DONE, FLUSH_DONE, BIST_DONE };
  Command  : enum { NO_COMMAND, FLUSH_COMMAND, BIST_COMMAND };

  SpineState : enum { SPINE_WAIT, SPINE_OPEN, SPINE_FLUSH, SPINE_BIST };
  SliceState : enum { SLICE_CLEAR, SLICE_RUN, SLICE_DRAIN, SLICE_READOUT,
                      SLICE_BIST_DRAIN, SLICE_BIST };

  LinkMessage : record
    kind : LinkKind;
    item : array[Slot] of Item;
  end;

  CacheEntry : record
    valid   : boolean;
    retired : boolean;
    bin     : Bin;
    sum     : Sum;
  end;

  Operation : record
    kind  : OpKind;
    phase : Phase;
    row   : Row;
    half  : Half;
    delta : Sum;
    data  : Word;
    word  : Word;
  end;

var
  spine         : SpineState;
  slice         : SliceState;
  link          : array[0..LINK_DEPTH - 1] of LinkMessage;
  link_count    : 0..LINK_DEPTH;
  command       : Command;
  entry         : array[Entry] of CacheEntry;
  pipe          : array[Bank] of array[Place] of Operation;
  pipe_count    : array[Bank] of 0..PIPE_DEPTH;
  sram          : array[Bank] of array[Row] of Word;
  collar        : boolean;
  sweep         : 0..WORDS;
  readout_write : 0..WORDS;
  readout_queue : array[0..READOUT_DEPTH - 1] of WordAddr;
  readout_count : 0..READOUT_DEPTH;
  readout_next  : 0..WORDS;
  status        : Status;
  ghost         : array[Bin] of Count;
  expect        : array[Bin] of Count;
  accepted      : 0..UPDATE_BUDGET;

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

function word_of(b : Bin) : WordAddr;
begin
  return b / HALVES;
end;

function bank_of(w : WordAddr) : Bank;
begin
  return w % BANKS;
end;

function row_of(w : WordAddr) : Row;
begin
  return w / BANKS;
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

function cache_empty() : boolean;
begin
  return forall e : Entry do !entry[e].valid end;
end;

function pipes_empty() : boolean;
begin
  return forall k : Bank do pipe_count[k] = 0 end;
end;

function readout_in_flight() : 0..7;
var n : 0..7;
begin
  n := readout_count;
  for k : Bank do
    for p : Place do
      if p < pipe_count[k] & pipe[k][p].kind = READOUT & pipe[k][p].phase != WRITTEN then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pending(b : Bin) : Total;
var n : Total;
    k : Bank;
begin
  n := 0;
  for i := 0 to LINK_DEPTH - 1 do
    if i < link_count & link[i].kind = GROUP_MSG then
      for s : Slot do
        if link[i].item[s] = b then
          n := n + 1;
        end;
      end;
    end;
  end;
  for e : Entry do
    if entry[e].valid & entry[e].bin = b then
      n := n + entry[e].sum;
    end;
  end;
  k := bank_of(word_of(b));
  for p : Place do
    if p < pipe_count[k] & pipe[k][p].kind = UPDATE & pipe[k][p].phase != WRITTEN
       & pipe[k][p].row = row_of(word_of(b)) & pipe[k][p].half = b % HALVES then
      n := n + pipe[k][p].delta;
    end;
  end;
  return n;
end;

function stored(b : Bin) : Value;
begin
  return sram[bank_of(word_of(b))][row_of(word_of(b))][b % HALVES];
end;

procedure empty_entry(e : Entry);
begin
  entry[e].valid   := false;
  entry[e].retired := false;
  undefine entry[e].bin;
  undefine entry[e].sum;
end;

procedure empty_place(k : Bank; p : Place);
begin
  undefine pipe[k][p];
end;

procedure empty_link(i : 0..LINK_DEPTH - 1);
begin
  undefine link[i];
end;

procedure push_link(kind : LinkKind; first : Item; second : Item);
begin
  link[link_count].kind := kind;
  link[link_count].item[0] := first;
  link[link_count].item[1] := second;
  link_count := link_count + 1;
end;

procedure pop_link();
begin
  for i := 0 to LINK_DEPTH - 2 do
    link[i] := link[i + 1];
  end;
  empty_link(LINK_DEPTH - 1);
  link_count := link_count - 1;
end;

procedure issue(k : Bank; kind : OpKind; row : Row; half : Half; delta : Sum);
var p : Place;
begin
  p := pipe_count[k];
  pipe[k][p].kind  := kind;
  pipe[k][p].phase := ISSUED;
  pipe[k][p].row   := row;
  if kind = UPDATE then
    pipe[k][p].half  := half;
    pipe[k][p].delta := delta;
  end;
  pipe_count[k] := pipe_count[k] + 1;
end;

procedure reset_all();
begin
  spine := SPINE_WAIT;
  slice := SLICE_CLEAR;
  for i := 0 to LINK_DEPTH - 1 do
    empty_link(i);
  end;
  link_count := 0;
  command := NO_COMMAND;
  for e : Entry do
    empty_entry(e);
  end;
  for k : Bank do
    for p : Place do
      empty_place(k, p);
    end;
    pipe_count[k] := 0;
    for r : Row do
      for h : Half do
        sram[k][r][h] := POISON;
      end;
    end;
  end;
  collar := false;
  undefine sweep;
  undefine readout_write;
  undefine readout_queue;
  readout_count := 0;
  undefine readout_next;
  status := NO_STATUS;
  for b : Bin do
    ghost[b] := 0;
    undefine expect[b];
  end;
  accepted := 0;
end;

-- ============================================================================
-- Reset, at any time
-- ============================================================================

startstate "reset"
begin
  reset_all();
end;

rule "reset"
  !(spine = SPINE_WAIT & slice = SLICE_CLEAR)
==>
begin
  reset_all();
end;

-- ============================================================================
-- Spine
-- ============================================================================

ruleset first : Bin; second : Item do
rule "spine accepts a group"
    spine = SPINE_OPEN
  & link_count < LINK_DEPTH
  & (second = NONE | first < second)
  & accepted + (second = NONE ? 1 : 2) <= UPDATE_BUDGET
==>
begin
  push_link(GROUP_MSG, first, second);
  ghost[first] := saturate(ghost[first] + 1);
  accepted := accepted + 1;
  if second != NONE then
    ghost[second] := saturate(ghost[second] + 1);
    accepted := accepted + 1;
  end;
end;
end;

ruleset bist : boolean do
rule "spine acknowledges a command"
  spine = SPINE_OPEN & (MARKER_IN_BAND -> link_count < LINK_DEPTH)
==>
begin
  if bist then
    spine := SPINE_BIST;
  else
    spine := SPINE_FLUSH;
    readout_next := 0;
  end;

  -- The command follows every update accepted before it
  if MARKER_IN_BAND then
    if bist then
      push_link(BIST_MSG, NONE, NONE);
    else
      push_link(FLUSH_MSG, NONE, NONE);
    end;
  elsif bist then
    command := BIST_COMMAND;
  else
    command := FLUSH_COMMAND;
  end;
end;
end;

rule "spine takes a readout word"
  readout_count > 0
==>
begin
  assert spine = SPINE_FLUSH "readout word outside a flush";
  assert readout_queue[0] = readout_next "readout out of order";
  readout_next := readout_next + 1;
  for i := 0 to READOUT_DEPTH - 1 do
    if i + 1 < readout_count then
      readout_queue[i] := readout_queue[i + 1];
    else
      undefine readout_queue[i];
    end;
  end;
  readout_count := readout_count - 1;
end;

rule "spine takes a status"
  status != NO_STATUS & (status = FLUSH_DONE -> readout_count = 0)
==>
begin
  switch status
  case CLEAR_DONE:
    assert spine = SPINE_WAIT "clear done unexpected";
    spine := SPINE_OPEN;
  case FLUSH_DONE:
    assert spine = SPINE_FLUSH "flush done unexpected";
    assert readout_next = WORDS "flush done before the last word";
    undefine readout_next;
    accepted := 0;
    spine := SPINE_OPEN;
  case BIST_DONE:
    assert spine = SPINE_BIST "BIST done unexpected";
    accepted := 0;
    spine := SPINE_OPEN;
  end;
  status := NO_STATUS;
end;

-- ============================================================================
-- Slice control and cache
-- ============================================================================

rule "slice merges a group"
  link_count > 0 & link[0].kind = GROUP_MSG & (slice != SLICE_RUN | free_entries() >= GROUP)
==>
var found  : boolean;
    target : Entry;
    b      : Bin;
begin
  assert slice = SLICE_RUN "group arrives outside normal operation";
  for s : Slot do
    if link[0].item[s] != NONE then
      b := link[0].item[s];
      found := false;
      for e : Entry do
        if entry[e].valid & !entry[e].retired & entry[e].bin = b then
          target := e;
          found := true;
        end;
      end;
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
    end;
  end;
  pop_link();
end;

rule "slice takes a command"
    (link_count > 0 & link[0].kind != GROUP_MSG)
  | command != NO_COMMAND
==>
begin
  assert slice = SLICE_RUN "command arrives outside normal operation";
  if (link_count > 0 & link[0].kind = FLUSH_MSG) | command = FLUSH_COMMAND then
    slice := SLICE_DRAIN;
  else
    slice := SLICE_BIST_DRAIN;
  end;
  if command != NO_COMMAND then
    command := NO_COMMAND;
  else
    pop_link();
  end;
end;

ruleset e : Entry do
rule "cache evicts an entry"
  entry[e].valid & pipe_count[bank_of(word_of(entry[e].bin))] < PIPE_DEPTH
==>
var w : WordAddr;
begin
  w := word_of(entry[e].bin);
  issue(bank_of(w), UPDATE, row_of(w), entry[e].bin % HALVES, entry[e].sum);
  empty_entry(e);
end;
end;

rule "slice starts the readout"
  slice = SLICE_DRAIN & cache_empty() & pipes_empty()
==>
begin
  for b : Bin do
    assert stored(b) = ghost[b] "drained count wrong";
    expect[b] := ghost[b];
    ghost[b] := 0;
  end;
  slice := SLICE_READOUT;
  sweep := 0;
  readout_write := 0;
end;

rule "slice sweeps a word"
    slice = SLICE_READOUT
  & sweep < WORDS
  & pipe_count[bank_of(sweep)] < PIPE_DEPTH
  & readout_in_flight() < READOUT_DEPTH
==>
begin
  issue(bank_of(sweep), READOUT, row_of(sweep), 0, 0);
  sweep := sweep + 1;
end;

-- The collars write zero to every word (element w0 of the march)
rule "collars clear the SRAMs after reset"
  slice = SLICE_CLEAR & status = NO_STATUS
==>
begin
  assert pipes_empty() & cache_empty() "clear after reset meets traffic";
  for k : Bank do
    for r : Row do
      for h : Half do
        sram[k][r][h] := 0;
      end;
    end;
  end;
  slice := SLICE_RUN;
  status := CLEAR_DONE;
end;

rule "slice finishes the readout"
  slice = SLICE_READOUT & readout_write = WORDS & status = NO_STATUS
==>
begin
  slice := SLICE_RUN;
  undefine sweep;
  undefine readout_write;
  status := FLUSH_DONE;
end;

rule "slice switches the collars"
  slice = SLICE_BIST_DRAIN & cache_empty() & (BIST_WAITS_PIPE -> pipes_empty())
==>
begin
  collar := true;
  slice := SLICE_BIST;
end;

rule "collars finish the march"
  slice = SLICE_BIST & status = NO_STATUS
==>
begin
  -- March C- leaves every word zero and every count is discarded
  for k : Bank do
    for r : Row do
      for h : Half do
        sram[k][r][h] := 0;
      end;
    end;
  end;
  for b : Bin do
    ghost[b] := 0;
  end;
  collar := false;
  slice := SLICE_RUN;
  status := BIST_DONE;
end;

-- ============================================================================
-- Read-modify-write pipeline of each bank
-- ============================================================================

-- Reads go out in order, and the SRAM answers each in turn
ruleset k : Bank do
rule "pipeline reads the SRAM"
  exists p : Place do
    p < pipe_count[k] & pipe[k][p].phase = ISSUED
  end
==>
var done : boolean;
begin
  assert !collar "functional read during BIST";
  done := false;
  for p : Place do
    if !done & p < pipe_count[k] & pipe[k][p].phase = ISSUED then
      pipe[k][p].data := sram[k][pipe[k][p].row];
      pipe[k][p].phase := HAS_DATA;
      done := true;
    end;
  end;
end;
end;

-- Each operation takes the newest word of an older one of its row in
-- place of its read data, as the forwarding of the pipeline model does
ruleset k : Bank; p : Place do
rule "pipeline writes the SRAM"
    p < pipe_count[k]
  & pipe[k][p].phase = HAS_DATA
  & (p = 0 | pipe[k][p - 1].phase = WRITTEN)
  & (pipe[k][p].kind = READOUT -> readout_write = pipe[k][p].row * BANKS + k
                                  & readout_count < READOUT_DEPTH)
==>
var base   : Word;
    result : Word;
    w      : WordAddr;
begin
  assert !collar "functional write during BIST";
  w := pipe[k][p].row * BANKS + k;
  base := pipe[k][p].data;
  for q : Place do
    if q < p & pipe[k][q].row = pipe[k][p].row then
      base := pipe[k][q].word;
    end;
  end;

  for h : Half do
    assert base[h] != POISON "poison read used";
  end;
  assert base = sram[k][pipe[k][p].row] "stale word used";

  result := base;
  switch pipe[k][p].kind
  case UPDATE:
    result[pipe[k][p].half] := saturate(base[pipe[k][p].half] + pipe[k][p].delta);
    sram[k][pipe[k][p].row][pipe[k][p].half] := result[pipe[k][p].half];
  case READOUT:
    for h : Half do
      assert base[h] = expect[w * HALVES + h] "readout count wrong";
      undefine expect[w * HALVES + h];
      result[h] := 0;
      sram[k][pipe[k][p].row][h] := 0;
    end;
    readout_queue[readout_count] := w;
    readout_count := readout_count + 1;
    readout_write := readout_write + 1;
  end;
  pipe[k][p].word := result;
  undefine pipe[k][p].data;
  pipe[k][p].phase := WRITTEN;
end;
end;

-- The oldest operation leaves once no younger one of its row still
-- waits for its word
ruleset k : Bank do
rule "pipeline retires an operation"
    pipe_count[k] > 0
  & pipe[k][0].phase = WRITTEN
  & forall p : Place do
      (p = 0 | p >= pipe_count[k] | pipe[k][p].phase = WRITTEN | pipe[k][p].row != pipe[k][0].row)
    end
==>
begin
  for p := 0 to PIPE_DEPTH - 2 do
    pipe[k][p] := pipe[k][p + 1];
  end;
  empty_place(k, PIPE_DEPTH - 1);
  pipe_count[k] := pipe_count[k] - 1;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "counts match"
  forall b : Bin do
    slice != SLICE_CLEAR
      -> (isundefined(expect[b])
            -> (stored(b) != POISON & saturate(stored(b) + pending(b)) = ghost[b]))
       & (!isundefined(expect[b])
            -> (stored(b) = expect[b] & pending(b) = 0))
  end;

invariant "one live entry per bin"
  forall e : Entry do
    forall f : Entry do
      (e != f & entry[e].valid & entry[f].valid & !entry[e].retired & !entry[f].retired)
        -> entry[e].bin != entry[f].bin
    end
  end;

liveness "flush and BIST complete" spine = SPINE_OPEN & slice = SLICE_RUN;

-- ============================================================================
-- Cases that must be reached
-- ============================================================================

cover "read before an older write of its row"
  exists k : Bank do exists p : Place do
    p < pipe_count[k] & pipe[k][p].phase = HAS_DATA & pipe[k][p].kind = UPDATE
    & pipe[k][p].data != sram[k][pipe[k][p].row]
  end end;

cover "flush behind a group on the link"
  spine = SPINE_FLUSH & link_count = LINK_DEPTH & link[0].kind = GROUP_MSG;

cover "merge waits for free entries"
  slice = SLICE_RUN & link_count > 0 & link[0].kind = GROUP_MSG & free_entries() < GROUP;

cover "BIST start with operations in flight"
  slice = SLICE_BIST_DRAIN & !pipes_empty();

cover "readout words of both banks in flight"
  forall k : Bank do exists p : Place do
    p < pipe_count[k] & pipe[k][p].kind = READOUT & pipe[k][p].phase != WRITTEN
  end end;

cover "update behind the readout clear"
  spine = SPINE_OPEN & exists k : Bank do exists p : Place do exists q : Place do
    q < p & p < pipe_count[k] & pipe[k][q].kind = READOUT & pipe[k][p].kind = UPDATE
    & pipe[k][q].row = pipe[k][p].row
  end end end;

cover "counter saturates"
  exists b : Bin do
    slice != SLICE_CLEAR & stored(b) != POISON & stored(b) + pending(b) > COUNT_MAX
  end;
