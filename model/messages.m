-- Messages on one buffer line: the SSD's posted writes (with a replay), two reads with their own tags, each
-- answered by two completions, and an AXI write and read of the same line.
-- Left out: payload bytes (a line holds the version of its last write), more than one line, the lanes and the
-- framer's other verdicts, the AXI buffers' sizes, and the tracker's cycle timing (tracker_pipeline.m has it).

const
  WRITES: 2;          -- new posted writes from the SSD
  TAGS: 2;            -- reads, one tag each
  PARTS: 2;           -- completions per read
  SLOTS: 2;           -- write queue slots
  LINK: 3;            -- TLPs in flight on the link
  PEND: 2;            -- pending store entries
  ENTRIES: 2;         -- tracker entries
  HDRS: 2;            -- header store entries
  CPLQ: 2;            -- completions in flight to the SSD
  STAMP: 4;           -- fence count modulo

type
  write_id: 0..WRITES;
  tag_t: 0..TAGS-1;
  part_t: 0..PARTS-1;
  stamp_t: 0..STAMP-1;
  version_t: 0..WRITES+1;

  tlp_kind: enum { MWR, MRD, DUP };
  tlp_t: record
    kind: tlp_kind;
    write: write_id;
    tag: tag_t;
  end;

  read_t: record
    tag: tag_t;
    stamp: stamp_t;
    min_writes: write_id;
  end;

  entry_t: record
    valid: boolean;
    read: read_t;
    passed: boolean;
    part: part_t;
  end;

  header_t: record
    tag: tag_t;
    part: part_t;
    min_writes: write_id;
  end;

  tag_state: enum { IDLE, WAITING, DONE };

var
  -- SSD
  next_write: write_id;
  posted_credits: 0..SLOTS;
  accepted_writes: write_id;
  tag_status: array [tag_t] of tag_state;
  tag_expect: array [tag_t] of part_t;
  link: array [0..LINK-1] of tlp_t;
  link_count: 0..LINK;
  -- decoder and write queue
  received: stamp_t;
  committed: stamp_t;
  slot_write: array [0..SLOTS-1] of write_id;
  slot_count: 0..SLOTS;
  pcie_applied: write_id;
  -- pending store, tracker, header store
  pend: array [0..PEND-1] of read_t;
  pend_count: 0..PEND;
  entry: array [0..ENTRIES-1] of entry_t;
  hdr: array [0..HDRS-1] of header_t;
  hdr_count: 0..HDRS;
  cplq: array [0..CPLQ-1] of header_t;
  cplq_count: 0..CPLQ;
  -- the line and the AXI side
  line_version: version_t;
  axi_write_state: tag_state;
  axi_write_version: version_t;
  axi_read_state: tag_state;
  axi_read_after_b: boolean;

-- Queue helpers
procedure link_push(kind: tlp_kind; write: write_id; tag: tag_t);
begin
  link[link_count].kind := kind;
  link[link_count].write := write;
  link[link_count].tag := tag;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i: 0..LINK-2 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    else
      undefine link[i];
    endif;
  end;
  undefine link[LINK-1];
  link_count := link_count - 1;
end;

procedure apply_write();
begin
  if line_version < WRITES+1 then
    line_version := line_version + 1;
  endif;
end;

function writes_on_link(): 0..LINK;
var n: 0..LINK;
begin
  n := 0;
  for i: 0..LINK-1 do
    if i < link_count then
      if link[i].kind = MWR then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function fence_blocked(s: stamp_t): boolean;
var d: 0..STAMP-1; window: 0..STAMP-1;
begin
  d := (s + STAMP - committed) % STAMP;
  window := (received + STAMP - committed) % STAMP;
  return d >= 1 & d <= window;
end;

startstate
begin
  next_write := 0;
  posted_credits := SLOTS;
  accepted_writes := 0;
  for t: tag_t do
    tag_status[t] := IDLE;
    tag_expect[t] := 0;
  end;
  undefine link;
  link_count := 0;
  received := 0;
  committed := 0;
  undefine slot_write;
  slot_count := 0;
  pcie_applied := 0;
  undefine pend;
  pend_count := 0;
  for e: 0..ENTRIES-1 do
    entry[e].valid := false;
    undefine entry[e].read;
    entry[e].passed := false;
    entry[e].part := 0;
  end;
  undefine hdr;
  hdr_count := 0;
  undefine cplq;
  cplq_count := 0;
  line_version := 0;
  axi_write_state := IDLE;
  axi_write_version := 0;
  axi_read_state := IDLE;
  axi_read_after_b := false;
end;

-- SSD sends
rule "ssd sends a posted write"
  next_write < WRITES & posted_credits > 0 & link_count < LINK
==>
begin
  next_write := next_write + 1;
  posted_credits := posted_credits - 1;
  link_push(MWR, next_write, 0);
end;

rule "ssd replays an accepted write"
  accepted_writes > 0 & link_count < LINK
==>
begin
  link_push(DUP, accepted_writes, 0);
end;

ruleset t: tag_t do
  rule "ssd sends a read"
    tag_status[t] = IDLE & link_count < LINK
  ==>
  begin
    tag_status[t] := WAITING;
    tag_expect[t] := 0;
    link_push(MRD, 0, t);
  end;
end;

-- Framer and decoder take the oldest TLP
rule "write accepted"
  link_count > 0 & link[0].kind = MWR
==>
begin
  assert slot_count < SLOTS "a new write found no slot although it held a credit";
  slot_write[slot_count] := link[0].write;
  slot_count := slot_count + 1;
  received := (received + 1) % STAMP;
  accepted_writes := link[0].write;
  link_pop();
end;

rule "duplicate discarded"
  link_count > 0 & link[0].kind = DUP
==>
begin
  -- never written, whether or not a slot is free, and no credit returned
  link_pop();
end;

rule "read queued"
  link_count > 0 & link[0].kind = MRD & pend_count < PEND
==>
begin
  pend[pend_count].tag := link[0].tag;
  pend[pend_count].stamp := received;
  pend[pend_count].min_writes := accepted_writes;
  pend_count := pend_count + 1;
  link_pop();
end;

-- Write queue drains its oldest slot into the line and returns the credit
rule "write drained"
  slot_count > 0
==>
begin
  apply_write();
  pcie_applied := slot_write[0];
  for i: 0..SLOTS-2 do
    if i + 1 < slot_count then
      slot_write[i] := slot_write[i+1];
    else
      undefine slot_write[i];
    endif;
  end;
  undefine slot_write[SLOTS-1];
  slot_count := slot_count - 1;
  committed := (committed + 1) % STAMP;
  posted_credits := posted_credits + 1;
end;

-- Tracker
ruleset e: 0..ENTRIES-1 do
  rule "tracker loads a read"
    pend_count > 0 & !entry[e].valid
  ==>
  begin
    entry[e].valid := true;
    entry[e].read := pend[0];
    entry[e].passed := false;
    entry[e].part := 0;
    for i: 0..PEND-2 do
      if i + 1 < pend_count then
        pend[i] := pend[i+1];
      else
        undefine pend[i];
      endif;
    end;
    undefine pend[PEND-1];
    pend_count := pend_count - 1;
  end;

  rule "fence passes"
    entry[e].valid & !entry[e].passed & !fence_blocked(entry[e].read.stamp)
  ==>
  begin
    entry[e].passed := true;
  end;

  rule "tracker grants a completion"
    entry[e].valid & entry[e].passed & hdr_count < HDRS
  ==>
  begin
    hdr[hdr_count].tag := entry[e].read.tag;
    hdr[hdr_count].part := entry[e].part;
    hdr[hdr_count].min_writes := entry[e].read.min_writes;
    hdr_count := hdr_count + 1;
    if entry[e].part = PARTS-1 then
      entry[e].valid := false;
      undefine entry[e].read;
      entry[e].passed := false;
      entry[e].part := 0;
    else
      entry[e].part := entry[e].part + 1;
    endif;
  end;
end;

-- Builder reads the line for each completion
rule "builder sends a completion"
  hdr_count > 0 & cplq_count < CPLQ
==>
begin
  assert pcie_applied >= hdr[0].min_writes "a completion missed a write accepted before its read";
  cplq[cplq_count] := hdr[0];
  cplq_count := cplq_count + 1;
  for i: 0..HDRS-2 do
    if i + 1 < hdr_count then
      hdr[i] := hdr[i+1];
    else
      undefine hdr[i];
    endif;
  end;
  undefine hdr[HDRS-1];
  hdr_count := hdr_count - 1;
end;

-- SSD receives completions; one it does not expect is an error
rule "ssd receives a completion"
  cplq_count > 0
==>
var t: tag_t;
begin
  t := cplq[0].tag;
  assert tag_status[t] = WAITING "completion for a tag with no read outstanding";
  assert cplq[0].part = tag_expect[t] "completion out of address order";
  if cplq[0].part = PARTS-1 then
    tag_status[t] := DONE;
    tag_expect[t] := 0;
  else
    tag_expect[t] := tag_expect[t] + 1;
  endif;
  for i: 0..CPLQ-2 do
    if i + 1 < cplq_count then
      cplq[i] := cplq[i+1];
    else
      undefine cplq[i];
    endif;
  end;
  undefine cplq[CPLQ-1];
  cplq_count := cplq_count - 1;
end;

-- AXI side of the same line
rule "axi write reaches the bank"
  axi_write_state = IDLE
==>
begin
  apply_write();
  axi_write_version := line_version;
  axi_write_state := DONE;
end;

rule "axi read accepted"
  axi_read_state = IDLE
==>
begin
  axi_read_state := WAITING;
  axi_read_after_b := axi_write_state = DONE;
end;

rule "axi read reaches the bank"
  axi_read_state = WAITING
==>
begin
  assert !axi_read_after_b | line_version >= axi_write_version "an AXI read after its write's response missed it";
  axi_read_state := DONE;
end;

-- Everything answered: start again, so that a stop anywhere else is a deadlock
rule "scenario complete"
  next_write = WRITES & link_count = 0 & slot_count = 0 & pend_count = 0 & hdr_count = 0 & cplq_count = 0
  & forall t: tag_t do tag_status[t] = DONE end
  & forall e: 0..ENTRIES-1 do !entry[e].valid end
  & axi_write_state = DONE & axi_read_state = DONE
==>
begin
  next_write := 0;
  accepted_writes := 0;
  for t: tag_t do
    tag_status[t] := IDLE;
  end;
  pcie_applied := 0;
  line_version := 0;
  axi_write_state := IDLE;
  axi_write_version := 0;
  axi_read_state := IDLE;
  axi_read_after_b := false;
end;

invariant "posted credits balance"
  posted_credits + slot_count + writes_on_link() = SLOTS;

invariant "an entry belongs to one outstanding read"
  forall e: 0..ENTRIES-1 do
    entry[e].valid -> (tag_status[entry[e].read.tag] = WAITING
      & forall f: 0..ENTRIES-1 do (f != e & entry[f].valid) -> entry[f].read.tag != entry[e].read.tag end)
  end;
