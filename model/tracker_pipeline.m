-- Read tracker grant pipeline, one rule firing per core clock cycle
--
-- The model follows the pending store head, the entry table, the per-entry
-- precompute register, the rotating grant, the registered header push, the
-- header store and the write fence. Every environment input (a new read, a
-- received write, a committed write, a builder pop) is chosen freely in each
-- cycle, and every register then updates together, as on a clock edge.
--
-- Left out: the pending store's SRAM path (the head is a two-deep queue with
-- its bypass), more than two entries and three tags, the split formula at full
-- width (addresses count 32-byte units, so a 64-byte boundary is two units and
-- the payload limit of 128 or 256 bytes is four or eight), reads longer than
-- 128 bytes, the completion fields that only pass through (requester ID, TC,
-- attributes), non-posted credit returns, and reset.
-- The write queue is reduced to a count of two open writes, and the fence
-- counts to two bits, which is still wider than the number of writes that can
-- be open at once, as four bits are in the design.

const
  ENTRIES: 2;
  PENDING_DEPTH: 2;
  HEADER_DEPTH: 2;
  TAGS: 3;
  WRITE_SLOTS: 2;
  COUNT_MODULO: 4;
  BOUNDARY: 2;
  MAX_LENGTH: 4;
  ADDRESS_MODULO: 8;
  STICKY_FENCE: true;
  DRAIN_LIMIT: 8;

type
  EntryIndex: 0..ENTRIES-1;
  Tag: scalarset(TAGS);
  Count: 0..COUNT_MODULO-1;
  Address: 0..ADDRESS_MODULO-1;
  Length: 0..MAX_LENGTH;
  Start: 0..BOUNDARY-1;

  Read: record
    tag: Tag;
    unsupported: boolean;
    address: Address;
    remaining: Length;
    stamp: Count;
  end;

  Entry: record
    valid: boolean;
    ready: boolean;
    passed: boolean;
    tag: Tag;
    unsupported: boolean;
    address: Address;
    remaining: Length;
    stamp: Count;
    length: Length;
    last: boolean;
  end;

  Completion: record
    tag: Tag;
    unsupported: boolean;
    address: Address;
    byte_count: Length;
    length: Length;
    last: boolean;
  end;

var
  limit: 4..8;

  -- pending store
  pending: array[0..PENDING_DEPTH-1] of Read;
  pending_count: 0..PENDING_DEPTH;

  -- entry table and grant
  entry: array[EntryIndex] of Entry;
  next_priority: EntryIndex;
  push_valid: boolean;
  push: Completion;

  -- header store
  header: array[0..HEADER_DEPTH-1] of Completion;
  header_count: 0..HEADER_DEPTH;

  -- write fence
  received: Count;
  committed: Count;
  outstanding: 0..WRITE_SLOTS;

  -- checker state
  busy: array[Tag] of boolean;
  writes_before: array[Tag] of 0..WRITE_SLOTS;
  expected_address: array[Tag] of Address;
  expected_remaining: array[Tag] of Length;
  expected_unsupported: array[Tag] of boolean;
  ever_passed: array[EntryIndex] of boolean;
  waited: array[EntryIndex] of 0..ENTRIES;
  drain_cycles: 0..DRAIN_LIMIT;

function fence_wait(stamp: Count): boolean;
var
  distance: Count;
  window: Count;
begin
  distance := (stamp + COUNT_MODULO - committed) % COUNT_MODULO;
  window := (received + COUNT_MODULO - committed) % COUNT_MODULO;
  return distance != 0 & distance <= window;
end;

function eligible(i: EntryIndex): boolean;
begin
  return entry[i].valid & entry[i].ready & entry[i].passed;
end;

procedure clear_entry(i: EntryIndex);
begin
  undefine entry[i];
  entry[i].valid := false;
  entry[i].ready := false;
  entry[i].passed := false;
  ever_passed[i] := false;
  waited[i] := 0;
end;

procedure cycle(new_read: boolean; read_tag: Tag; read_unsupported: boolean;
                read_start: Start; read_length: Length;
                write_received: boolean; write_committed: boolean;
                builder_pop: boolean);
var
  grant_enable: boolean;
  granted: boolean;
  grant: EntryIndex;
  index: EntryIndex;
  load: boolean;
  target: EntryIndex;
  wait_now: array[EntryIndex] of boolean;
  span: 0..8;
  popped: Completion;
  helping: boolean;
  any_busy: boolean;
  header_count_before: 0..HEADER_DEPTH;
begin
  header_count_before := header_count;
  -- a helping environment commits, pops and sends no write
  helping := !write_received & (write_committed | outstanding = 0) &
             (builder_pop | header_count = 0);

  -- rotating grant over registered state only
  grant_enable := header_count < HEADER_DEPTH & !push_valid;
  granted := false;
  if grant_enable then
    for k: EntryIndex do
      index := (next_priority + k) % ENTRIES;
      if !granted & eligible(index) then
        granted := true;
        grant := index;
      end;
    end;
  end;

  -- order: every earlier write has committed
  if granted then
    assert writes_before[entry[grant].tag] = 0 "completion before an earlier write committed";
  end;

  -- progress: a passed, ready entry is skipped at most ENTRIES-1 times
  for i: EntryIndex do
    if grant_enable & entry[i].valid & entry[i].ready & ever_passed[i] & !(granted & grant = i) then
      waited[i] := waited[i] + 1;
      assert waited[i] < ENTRIES "passed entry starved by the grant";
    end;
  end;

  -- free entry for the pending store head
  load := false;
  if pending_count > 0 then
    for i: EntryIndex do
      if !load & !entry[i].valid then
        load := true;
        target := i;
      end;
    end;
  end;

  -- fence window against this cycle's counts
  for i: EntryIndex do
    if entry[i].valid then
      wait_now[i] := fence_wait(entry[i].stamp);
    else
      wait_now[i] := false;
    end;
  end;

  -- builder pop and its checks
  if builder_pop & header_count > 0 then
    popped := header[0];
    assert busy[popped.tag] "completion for a tag with no read";
    assert popped.unsupported = expected_unsupported[popped.tag] "completion kind changed";
    assert popped.address = expected_address[popped.tag] "completion out of address order";
    assert popped.byte_count = expected_remaining[popped.tag] "byte count does not match the bytes left";
    if popped.unsupported then
      assert popped.length = 0 & popped.last "unsupported request needs one empty completion";
    else
      assert popped.length > 0 & popped.length <= popped.byte_count "completion length out of range";
      assert popped.last = (popped.length = popped.byte_count) "last flag wrong";
    end;
    if popped.last then
      busy[popped.tag] := false;
      undefine expected_address[popped.tag];
      undefine expected_remaining[popped.tag];
      undefine expected_unsupported[popped.tag];
      undefine writes_before[popped.tag];
    else
      expected_address[popped.tag] := (popped.address + popped.length) % ADDRESS_MODULO;
      expected_remaining[popped.tag] := popped.byte_count - popped.length;
    end;
    for j := 0 to HEADER_DEPTH - 2 do
      header[j] := header[j + 1];
    end;
    undefine header[HEADER_DEPTH - 1];
    header_count := header_count - 1;
  end;

  -- registered push lands in the header store
  if push_valid then
    assert header_count < HEADER_DEPTH "header store overflow";
    header[header_count] := push;
    header_count := header_count + 1;
  end;

  -- header push register
  if granted then
    push_valid := true;
    push.tag := entry[grant].tag;
    push.unsupported := entry[grant].unsupported;
    push.address := entry[grant].address;
    push.byte_count := entry[grant].remaining;
    push.length := entry[grant].length;
    push.last := entry[grant].last;
    next_priority := (grant + 1) % ENTRIES;
  else
    push_valid := false;
    undefine push;
  end;

  -- entry update: grant, precompute, sticky fence
  for i: EntryIndex do
    if entry[i].valid then
      if granted & grant = i then
        waited[i] := 0;
        if entry[i].last then
          clear_entry(i);
        else
          entry[i].address := (entry[i].address + entry[i].length) % ADDRESS_MODULO;
          entry[i].remaining := entry[i].remaining - entry[i].length;
          entry[i].ready := false;
          undefine entry[i].length;
          undefine entry[i].last;
        end;
      elsif !entry[i].ready then
        entry[i].ready := true;
        if entry[i].unsupported then
          entry[i].length := 0;
          entry[i].last := true;
        else
          span := limit - entry[i].address % BOUNDARY;
          if entry[i].remaining <= span then
            entry[i].length := entry[i].remaining;
            entry[i].last := true;
          else
            entry[i].length := span;
            entry[i].last := false;
          end;
        end;
      end;
    end;
    if entry[i].valid then
      if STICKY_FENCE then
        entry[i].passed := entry[i].passed | !wait_now[i];
      else
        entry[i].passed := !wait_now[i];
      end;
      if entry[i].passed then
        ever_passed[i] := true;
      end;
    end;
  end;

  -- entry load from the pending store head
  if load then
    assert !entry[target].valid "entry loaded while owned";
    entry[target].valid := true;
    entry[target].ready := false;
    entry[target].passed := false;
    entry[target].tag := pending[0].tag;
    entry[target].unsupported := pending[0].unsupported;
    entry[target].address := pending[0].address;
    entry[target].remaining := pending[0].remaining;
    entry[target].stamp := pending[0].stamp;
    undefine entry[target].length;
    undefine entry[target].last;
    ever_passed[target] := false;
    waited[target] := 0;
    for j := 0 to PENDING_DEPTH - 2 do
      pending[j] := pending[j + 1];
    end;
    undefine pending[PENDING_DEPTH - 1];
    pending_count := pending_count - 1;
  end;

  -- new read: its stamp is this cycle's received count
  if new_read then
    pending[pending_count].tag := read_tag;
    pending[pending_count].unsupported := read_unsupported;
    pending[pending_count].address := read_start;
    pending[pending_count].remaining := read_length;
    pending[pending_count].stamp := received;
    pending_count := pending_count + 1;
    busy[read_tag] := true;
    expected_address[read_tag] := read_start;
    expected_remaining[read_tag] := read_length;
    expected_unsupported[read_tag] := read_unsupported;
    writes_before[read_tag] := outstanding;
  end;

  -- write queue: commits drain the oldest write first
  if write_committed then
    committed := (committed + 1) % COUNT_MODULO;
    outstanding := outstanding - 1;
    for t: Tag do
      if busy[t] then
        if writes_before[t] > 0 then
          writes_before[t] := writes_before[t] - 1;
        end;
      end;
    end;
  end;
  if write_received then
    received := (received + 1) % COUNT_MODULO;
    outstanding := outstanding + 1;
  end;

  -- deadlock: with a helping environment a completion leaves soon
  any_busy := exists t: Tag do busy[t] end;
  if !helping | !any_busy | (builder_pop & header_count_before > 0) then
    drain_cycles := 0;
  else
    drain_cycles := drain_cycles + 1;
    assert drain_cycles < DRAIN_LIMIT "no completion leaves although the environment helps";
  end;
end;

ruleset large_limit: boolean do
  startstate "reset"
    if large_limit then
      limit := 8;
    else
      limit := 4;
    end;
    undefine pending;
    pending_count := 0;
    for i: EntryIndex do
      clear_entry(i);
    end;
    next_priority := 0;
    push_valid := false;
    undefine push;
    undefine header;
    header_count := 0;
    received := 0;
    committed := 0;
    outstanding := 0;
    drain_cycles := 0;
    for t: Tag do
      busy[t] := false;
      undefine writes_before[t];
      undefine expected_address[t];
      undefine expected_remaining[t];
      undefine expected_unsupported[t];
    end;
  end;
end;

ruleset write_received: boolean; write_committed: boolean; builder_pop: boolean do
  rule "cycle without a new read"
    (!write_received | outstanding < WRITE_SLOTS) &
    (!write_committed | outstanding > 0) &
    (!builder_pop | header_count > 0)
  ==>
  var unused_tag: Tag;
  begin
    undefine unused_tag;
    cycle(false, unused_tag, false, 0, 1, write_received, write_committed, builder_pop);
  end;

  ruleset read_tag: Tag; read_unsupported: boolean; read_start: Start; read_length: 1..MAX_LENGTH do
    rule "cycle with a new read"
      !busy[read_tag] & pending_count < PENDING_DEPTH &
      (!read_unsupported | (read_start = 0 & read_length = 1)) &
      (!write_received | outstanding < WRITE_SLOTS) &
      (!write_committed | outstanding > 0) &
      (!builder_pop | header_count > 0)
    ==>
    begin
      cycle(true, read_tag, read_unsupported, read_start, read_length,
            write_received, write_committed, builder_pop);
    end;
  end;
end;

-- ownership: one read per entry, and every tag in one place
invariant "entry owned by one read"
  forall i: EntryIndex do
    forall j: EntryIndex do
      (i != j & entry[i].valid & entry[j].valid) -> entry[i].tag != entry[j].tag
    end
  end;

invariant "entry holds a live read"
  forall i: EntryIndex do
    entry[i].valid -> busy[entry[i].tag]
  end;

invariant "read queued and loaded at once"
  forall i: EntryIndex do
    forall j: 0..PENDING_DEPTH-1 do
      (entry[i].valid & j < pending_count) -> pending[j].tag != entry[i].tag
    end
  end;

invariant "entry state matches what has left"
  forall i: EntryIndex do
    (entry[i].valid & header_count = 0 & !push_valid) ->
      (entry[i].address = expected_address[entry[i].tag] &
       entry[i].remaining = expected_remaining[entry[i].tag])
  end;
