-- Message-level model of the journal merge engine with the host, the map
-- cache and the relocation engine, at 2 LBAs, 2 tags, 2 hazard entries and
-- segments of 1 and 2 records.
-- Left out: cycle timing (validity.m and hazard.m model the engine's cycles,
-- and the 8-cycle acknowledgment delay is not modelled), resets, zones (one
-- open segment takes host writes and relocation copies alike), sorting, the
-- 16-bit sequence wrap (sequences are small integers, newer means larger),
-- the APB counters and map reads by the host. A record is read with a bad
-- CRC only when a newer write of its LBA has been accepted. Lookups are
-- answered and decided in order, so a segment's last lookup is also its
-- last decided one. An acknowledgment is taken in the step that applies its
-- update, because mc_ack_ready is always high. Two host writes per LBA and
-- four segments of two pages bound the state space.

const
  LBAS: 2;
  MAX_SEQ: 2;                   -- host writes per LBA
  SEGS: 4;
  SLOTS: 2;
  TAGS: 2;
  ENTRIES: 2;
  PIPE_DEPTH: 2;                -- map-cache pipeline
  RL_DEPTH: 1;                  -- engine output FIFO
  HOST_DEPTH: 1;                -- host map updates not yet issued

  -- rule switches, all false for the intended protocol
  -- ACK_WAITS_ON_RSP runs with one hazard entry. Its deadlock needs a held
  -- response, an rl word and a buffered copy at once, and 2 LBAs give too few
  -- live records to also hold two entries.
  ANY_PENDING_BLOCKS: false;    -- any entry on the LBA makes a record stale
  ACK_WAITS_ON_RSP: false;      -- updates stay behind a held lookup
  ERASE_BEFORE_MARKER: false;   -- relocation engine erases without the segment end
  VICTIM_UNACKED: false;        -- a segment with unacknowledged writes may be a victim
  NO_ACK_ON_REFUSE: false;      -- a refused relocation update gets no ack
  ERASE_ON_END_ENTRY: false;    -- an end entry lets the erase go before its own copy

type
  lba_t: scalarset(LBAS);
  seq_t: 0..MAX_SEQ;
  seg_t: 0..SEGS-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;

  ppa_t: record
    seg: seg_t;
    slot: slot_t;
  end;

  page_t: record
    written: boolean;
    lba: lba_t;
    seq: seq_t;
  end;

  seg_state_t: enum { FREE, OPEN, CLOSED, VICTIM };

  segment_t: record
    state: seg_state_t;
    fill: fill_t;
    page: array [slot_t] of page_t;
  end;

  map_t: record
    mapped: boolean;
    ppa: ppa_t;
  end;

  hazard_t: record
    valid: boolean;
    lba: lba_t;
    seq: seq_t;
  end;

  tag_context_t: record
    busy: boolean;
    lba: lba_t;
    seq: seq_t;
    ppa: ppa_t;
  end;

  op_kind_t: enum { LOOKUP, HOST_UPDATE, RELOC_UPDATE };

  op_t: record
    kind: op_kind_t;
    tag: tag_t;
    lba: lba_t;
    seq: seq_t;
    old: ppa_t;
    new: ppa_t;
  end;

  response_t: record
    valid: boolean;
    tag: tag_t;
    mapped: boolean;
    ppa: ppa_t;
  end;

  victim_t: record
    active: boolean;            -- taken, end not yet sent
    next: fill_t;               -- next slot to take
    outstanding: 0..SLOTS;
    relocated: fill_t;
    stale: fill_t;
    crc_bad: fill_t;
  end;

  rl_t: record
    marker: boolean;
    last: boolean;              -- end of segment, on an entry or a marker
    lba: lba_t;
    seq: seq_t;
    old: ppa_t;                 -- entry: old page, marker: old.seg only
    relocated: fill_t;          -- counts with last only
    stale: fill_t;
    crc_bad: fill_t;
  end;

  host_update_t: record
    lba: lba_t;
    seq: seq_t;
    ppa: ppa_t;
  end;

var
  -- HOST AND FLASH
  last_seq: array [lba_t] of seq_t;
  segment: array [seg_t] of segment_t;
  host_queue: array [0..HOST_DEPTH-1] of host_update_t;
  host_count: 0..HOST_DEPTH;

  -- MAP CACHE
  map: array [lba_t] of map_t;
  pipe: array [0..PIPE_DEPTH-1] of op_t;
  pipe_count: 0..PIPE_DEPTH;
  response: response_t;

  -- ENGINE
  hazard: array [entry_t] of hazard_t;
  context: array [tag_t] of tag_context_t;
  victim: array [seg_t] of victim_t;
  intake_busy: boolean;
  intake: seg_t;
  rl: array [0..RL_DEPTH-1] of rl_t;
  rl_count: 0..RL_DEPTH;

  -- RELOCATION ENGINE
  buffer_full: boolean;
  buffer: rl_t;
  update_full: boolean;
  update: op_t;
  received: array [seg_t] of fill_t;
  marked: array [seg_t] of boolean;
  unanswered: array [seg_t] of 0..SLOTS;


-- FUNCTIONS

function open_segment_exists(): boolean;
begin
  return exists s: seg_t do segment[s].state = OPEN end;
end;

function open_segment(): seg_t;
begin
  for s: seg_t do
    if segment[s].state = OPEN then
      return s;
    end;
  end;
  error "no open segment";
end;

function free_segments(): 0..SEGS;
var
  n: 0..SEGS;
begin
  n := 0;
  for s: seg_t do
    if segment[s].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Space accounting of the garbage collector: a victim is admitted only when
-- the free pages cover every copy it may need, and host writes and short
-- segments always leave one more segment's worth free. Without it the model
-- runs out of flash with every segment pinned as a victim or full.
function free_pages(): 0..SEGS*SLOTS;
var
  n: 0..SEGS*SLOTS;
begin
  n := 0;
  for s: seg_t do
    if segment[s].state = FREE then
      n := n + SLOTS;
    elsif segment[s].state = OPEN then
      n := n + SLOTS - segment[s].fill;
    end;
  end;
  return n;
end;

function reserved_pages(): 0..SEGS*SLOTS;
var
  n: 0..SEGS*SLOTS;
begin
  n := 0;
  for s: seg_t do
    if segment[s].state = VICTIM then
      n := n + segment[s].fill - received[s];
      if buffer_full then
        if buffer.old.seg = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- A record is unacknowledged while a hazard entry holds its LBA and
-- sequence. A relocation copy shares both with its original, so this can
-- hold back a victim a little longer than needed.
function pending(x: lba_t; s: seq_t): boolean;
begin
  return exists e: entry_t do
    hazard[e].valid & hazard[e].lba = x & hazard[e].seq = s end;
end;

function victims_in_flight(): 0..SEGS;
var
  n: 0..SEGS;
begin
  n := 0;
  for s: seg_t do
    if victim[s].active then
      n := n + 1;
    end;
  end;
  return n;
end;

-- every record of the victim taken, so its end can be sent
function end_pending(v: seg_t): boolean;
begin
  return victim[v].active & !(intake_busy & intake = v);
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !hazard[e].valid end;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !context[t].busy end;
end;

function same_ppa(a: ppa_t; b: ppa_t): boolean;
begin
  return a.seg = b.seg & a.slot = b.slot;
end;

-- host updates for an LBA that are not yet applied to the map
function host_unapplied(x: lba_t): boolean;
begin
  return (exists i: 0..HOST_DEPTH-1 do i < host_count & host_queue[i].lba = x end)
       | (exists i: 0..PIPE_DEPTH-1 do
            i < pipe_count & pipe[i].kind = HOST_UPDATE & pipe[i].lba = x end);
end;

function quiescent(): boolean;
begin
  return host_count = 0 & pipe_count = 0 & !response.valid & rl_count = 0
       & !buffer_full & !update_full & !intake_busy
       & (forall e: entry_t do !hazard[e].valid end)
       & (forall t: tag_t do !context[t].busy end)
       & (forall s: seg_t do segment[s].state != VICTIM end);
end;

-- append a record to the open segment and fill a hazard entry, as the engine
-- does when it accepts a completion on fb_cmp
procedure accept_completion(x: lba_t; s: seq_t; var where: ppa_t);
var
  open: seg_t;
  done: boolean;
begin
  open := open_segment();
  where.seg := open;
  where.slot := segment[open].fill;
  alias p: segment[open].page[segment[open].fill] do
    p.written := true;
    p.lba := x;
    p.seq := s;
  end;
  segment[open].fill := segment[open].fill + 1;
  if segment[open].fill = SLOTS then
    segment[open].state := CLOSED;
  end;

  done := false;
  for e: entry_t do
    if !done & !hazard[e].valid then
      hazard[e].valid := true;
      hazard[e].lba := x;
      hazard[e].seq := s;
      done := true;
    end;
  end;
end;

procedure push_pipe(op: op_t);
begin
  pipe[pipe_count] := op;
  pipe_count := pipe_count + 1;
end;

procedure pop_pipe(i: 0..PIPE_DEPTH-1);
begin
  for j: 0..PIPE_DEPTH-2 do
    if j >= i & j + 1 < pipe_count then
      pipe[j] := pipe[j + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure push_rl(m: rl_t);
begin
  rl[rl_count] := m;
  rl_count := rl_count + 1;
end;

procedure pop_rl();
begin
  for j: 0..RL_DEPTH-1 do
    if j + 1 < rl_count then
      rl[j] := rl[j + 1];
    end;
  end;
  rl_count := rl_count - 1;
  undefine rl[rl_count];
end;

-- acknowledgment on mc_ack, retires the lowest matching entry
procedure acknowledge(x: lba_t; s: seq_t);
var
  done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & hazard[e].valid then
      if hazard[e].lba = x & hazard[e].seq = s then
        hazard[e].valid := false;
        undefine hazard[e].lba;
        undefine hazard[e].seq;
        done := true;
      end;
    end;
  end;
  assert done "acknowledgment matches no hazard entry";
end;


-- START

startstate "empty"
begin
  for x: lba_t do
    last_seq[x] := 0;
    map[x].mapped := false;
    undefine map[x].ppa;
  end;
  for s: seg_t do
    segment[s].state := FREE;
    segment[s].fill := 0;
    undefine segment[s].page;
    for i: slot_t do
      segment[s].page[i].written := false;
    end;
    victim[s].active := false;
    undefine victim[s].next;
    undefine victim[s].outstanding;
    undefine victim[s].relocated;
    undefine victim[s].stale;
    undefine victim[s].crc_bad;
    received[s] := 0;
    marked[s] := false;
    unanswered[s] := 0;
  end;
  undefine host_queue;
  host_count := 0;
  undefine pipe;
  pipe_count := 0;
  undefine response;
  response.valid := false;
  undefine hazard;
  for e: entry_t do
    hazard[e].valid := false;
  end;
  undefine context;
  for t: tag_t do
    context[t].busy := false;
  end;
  intake_busy := false;
  undefine intake;
  undefine rl;
  rl_count := 0;
  buffer_full := false;
  undefine buffer;
  update_full := false;
  undefine update;
end;


-- HOST

rule "open a segment"
  !open_segment_exists() & free_segments() > 0
==>
var
  done: boolean;
begin
  done := false;
  for s: seg_t do
    if !done & segment[s].state = FREE then
      segment[s].state := OPEN;
      segment[s].fill := 0;
      done := true;
    end;
  end;
end;

rule "close a short segment"
  open_segment_exists() & segment[open_segment()].fill > 0
  & free_pages() - (SLOTS - segment[open_segment()].fill) >= reserved_pages() + SLOTS
==>
begin
  segment[open_segment()].state := CLOSED;
end;

ruleset x: lba_t do
  rule "host write"
    last_seq[x] < MAX_SEQ & free_entry_exists() & open_segment_exists()
    & host_count < HOST_DEPTH & free_pages() > reserved_pages()
  ==>
  var
    where: ppa_t;
  begin
    last_seq[x] := last_seq[x] + 1;
    accept_completion(x, last_seq[x], where);
    host_queue[host_count].lba := x;
    host_queue[host_count].seq := last_seq[x];
    host_queue[host_count].ppa := where;
    host_count := host_count + 1;
  end;
end;

rule "host issues map update"
  host_count > 0 & pipe_count < PIPE_DEPTH
==>
var
  op: op_t;
begin
  undefine op;
  op.kind := HOST_UPDATE;
  op.lba := host_queue[0].lba;
  op.seq := host_queue[0].seq;
  op.new := host_queue[0].ppa;
  push_pipe(op);
  for j: 0..HOST_DEPTH-1 do
    if j + 1 < host_count then
      host_queue[j] := host_queue[j + 1];
    end;
  end;
  host_count := host_count - 1;
  undefine host_queue[host_count];
end;


-- MAP CACHE

rule "map cache answers lookup"
  pipe_count > 0 & pipe[0].kind = LOOKUP & !response.valid
==>
begin
  response.valid := true;
  response.tag := pipe[0].tag;
  response.mapped := map[pipe[0].lba].mapped;
  if map[pipe[0].lba].mapped then
    response.ppa := map[pipe[0].lba].ppa;
  end;
  pop_pipe(0);
end;

-- Updates pass held lookups unless ACK_WAITS_ON_RSP is set. The pipeline is
-- then strictly in order, and acknowledgments leave through the same output
-- stage as responses, so a response that mc_rsp holds stalls them.
ruleset i: 0..PIPE_DEPTH-1 do
  rule "map cache applies update"
    i < pipe_count & pipe[i].kind != LOOKUP
    & (forall j: 0..PIPE_DEPTH-1 do j < i -> pipe[j].kind = LOOKUP end)
    & ((i = 0 & !response.valid) | !ACK_WAITS_ON_RSP)
  ==>
  var
    op: op_t;
    applied: boolean;
  begin
    op := pipe[i];
    pop_pipe(i);
    alias m: map[op.lba] do
      if op.kind = HOST_UPDATE then
        if m.mapped then
          alias p: segment[m.ppa.seg].page[m.ppa.slot] do
            assert !p.written | p.lba != op.lba | p.seq < op.seq
              "host update moves the map back to older data";
          end;
        end;
        m.mapped := true;
        m.ppa := op.new;
        acknowledge(op.lba, op.seq);
      else
        applied := m.mapped & same_ppa(m.ppa, op.old);
        if applied then
          m.ppa := op.new;
        end;
        unanswered[op.old.seg] := unanswered[op.old.seg] - 1;
        if applied | !NO_ACK_ON_REFUSE then
          acknowledge(op.lba, op.seq);
        end;
      end;
    end;
  end;
end;


-- ENGINE

ruleset v: seg_t do
  rule "victim segment arrives"
    segment[v].state = CLOSED & !intake_busy & victims_in_flight() < 2
    & free_pages() >= reserved_pages() + segment[v].fill
    & (VICTIM_UNACKED | forall i: slot_t do
         i < segment[v].fill -> !pending(segment[v].page[i].lba, segment[v].page[i].seq) end)
  ==>
  begin
    segment[v].state := VICTIM;
    victim[v].active := true;
    victim[v].next := 0;
    victim[v].outstanding := 0;
    victim[v].relocated := 0;
    victim[v].stale := 0;
    victim[v].crc_bad := 0;
    intake_busy := true;
    intake := v;
  end;
end;

rule "engine issues lookup"
  intake_busy & free_tag_exists() & pipe_count < PIPE_DEPTH
==>
var
  v: seg_t;
  i: slot_t;
  done: boolean;
  op: op_t;
begin
  v := intake;
  i := victim[v].next;
  done := false;
  for t: tag_t do
    if !done & !context[t].busy then
      context[t].busy := true;
      context[t].lba := segment[v].page[i].lba;
      context[t].seq := segment[v].page[i].seq;
      context[t].ppa.seg := v;
      context[t].ppa.slot := i;
      undefine op;
      op.kind := LOOKUP;
      op.tag := t;
      op.lba := segment[v].page[i].lba;
      push_pipe(op);
      done := true;
    end;
  end;

  victim[v].next := i + 1;
  victim[v].outstanding := victim[v].outstanding + 1;
  if i + 1 = segment[v].fill then
    intake_busy := false;
    undefine intake;
  end;
end;

-- A record is read with a bad CRC only when a newer write of its LBA has
-- been accepted, because a live record lost this way is for the firmware to
-- recover from the CRC count.
rule "engine skips a record with a bad CRC"
  intake_busy
  & segment[intake].page[victim[intake].next].seq
    < last_seq[segment[intake].page[victim[intake].next].lba]
==>
begin
  alias v: victim[intake] do
    v.crc_bad := v.crc_bad + 1;
    v.next := v.next + 1;
    if v.next = segment[intake].fill then
      intake_busy := false;
      undefine intake;
    end;
  end;
end;

rule "engine takes response"
  response.valid & rl_count < RL_DEPTH
==>
var
  newer: boolean;
  own_page: boolean;
  live: boolean;
  last: boolean;
  v: seg_t;
  m: rl_t;
begin
  assert context[response.tag].busy "response for a tag with no lookup in flight";
  alias c: context[response.tag] do
    own_page := response.mapped;
    if own_page then
      own_page := same_ppa(response.ppa, c.ppa);
    end;
    if ANY_PENDING_BLOCKS then
      newer := exists e: entry_t do hazard[e].valid & hazard[e].lba = c.lba end;
    else
      newer := exists e: entry_t do
        hazard[e].valid & hazard[e].lba = c.lba & hazard[e].seq > c.seq end;
    end;
    live := own_page & !newer;
    v := c.ppa.seg;

    -- The segment's last decided lookup carries its end, on its entry when
    -- live and as a marker in its place when stale.
    last := end_pending(v) & victim[v].outstanding = 1;
    alias vic: victim[v] do
      if live then
        vic.relocated := vic.relocated + 1;
      else
        vic.stale := vic.stale + 1;
      end;
      vic.outstanding := vic.outstanding - 1;
      undefine m;
      m.marker := !live;
      m.last := last;
      if live then
        m.lba := c.lba;
        m.seq := c.seq;
        m.old := c.ppa;
      else
        m.old.seg := v;
      end;
      if last then
        cover "live last record carries its segment end" live;
        cover "stale last record gives its slot to a marker" !live;
        assert vic.relocated + vic.stale + vic.crc_bad = segment[v].fill
          "end counts do not add up to the record count";
        m.relocated := vic.relocated;
        m.stale := vic.stale;
        m.crc_bad := vic.crc_bad;
        undefine vic;
        vic.active := false;
      end;
      if live | last then
        push_rl(m);
      end;
    end;
    c.busy := false;
    undefine c.lba;
    undefine c.seq;
    undefine c.ppa;
  end;
  response.valid := false;
  undefine response.tag;
  undefine response.mapped;
  undefine response.ppa;
end;

-- A segment whose last record was taken with no lookup undecided (a tail of
-- records with a bad CRC) sends its end as a marker of its own.
ruleset v: seg_t do
  rule "engine sends waiting marker"
    end_pending(v) & victim[v].outstanding = 0 & rl_count < RL_DEPTH
  ==>
  var
    m: rl_t;
  begin
    alias vic: victim[v] do
      cover "segment ends on a waiting marker" true;
      assert vic.relocated + vic.stale + vic.crc_bad = segment[v].fill
        "end counts do not add up to the record count";
      undefine m;
      m.marker := true;
      m.last := true;
      m.old.seg := v;
      m.relocated := vic.relocated;
      m.stale := vic.stale;
      m.crc_bad := vic.crc_bad;
      push_rl(m);
      undefine vic;
      vic.active := false;
    end;
  end;
end;


-- RELOCATION ENGINE

-- The relocation engine takes rl in order, and only when its buffer has room,
-- so a segment end waits behind an entry that cannot be copied yet. An end
-- entry is a copy request like any other entry.
rule "relocation engine takes rl"
  rl_count > 0 & !buffer_full
==>
begin
  alias m: rl[0] do
    assert segment[m.old.seg].state = VICTIM "rl word for a segment that is not a victim";
    assert !marked[m.old.seg] "rl word after its segment's end";
    if !m.marker then
      buffer := m;
      buffer_full := true;
      received[m.old.seg] := received[m.old.seg] + 1;
      unanswered[m.old.seg] := unanswered[m.old.seg] + 1;
    end;
    if m.last then
      assert received[m.old.seg] = m.relocated "segment end before its entries";
      assert m.relocated + m.stale + m.crc_bad = segment[m.old.seg].fill
        "end counts do not add up to the record count";
      marked[m.old.seg] := true;
    end;
  end;
  pop_rl();
end;

-- The copy's completion comes back on fb_cmp with the record's own LBA and
-- sequence, so it takes a hazard entry like a host write.
rule "relocation engine copies"
  buffer_full & !update_full & free_entry_exists() & open_segment_exists()
==>
var
  where: ppa_t;
begin
  accept_completion(buffer.lba, buffer.seq, where);
  undefine update;
  update.kind := RELOC_UPDATE;
  update.lba := buffer.lba;
  update.seq := buffer.seq;
  update.old := buffer.old;
  update.new := where;
  update_full := true;
  buffer_full := false;
  undefine buffer;
end;

rule "relocation engine issues conditional update"
  update_full & pipe_count < PIPE_DEPTH
==>
begin
  push_pipe(update);
  update_full := false;
  undefine update;
end;

-- With ERASE_ON_END_ENTRY the end entry still waiting in the buffer for its
-- copy is not counted.
ruleset v: seg_t do
  rule "relocation engine erases victim"
    segment[v].state = VICTIM
    & ((marked[v] & unanswered[v] = 0)
       | (ERASE_BEFORE_MARKER & unanswered[v] = 0
          & !(buffer_full & buffer.old.seg = v))
       | (ERASE_ON_END_ENTRY & marked[v] & unanswered[v] = 1
          & buffer_full & buffer.last & buffer.old.seg = v))
  ==>
  begin
    for x: lba_t do
      if map[x].mapped then
        assert map[x].ppa.seg != v | host_unapplied(x)
          "victim erased while it holds the newest mapped data of an LBA";
      end;
    end;
    segment[v].state := FREE;
    segment[v].fill := 0;
    undefine segment[v].page;
    for i: slot_t do
      segment[v].page[i].written := false;
    end;
    received[v] := 0;
    marked[v] := false;
  end;
end;


-- PROPERTIES

invariant "newest data of every LBA is on flash"
  forall x: lba_t do
    last_seq[x] > 0 ->
      exists s: seg_t do exists i: slot_t do
        segment[s].state != FREE & segment[s].page[i].written
        & segment[s].page[i].lba = x & segment[s].page[i].seq = last_seq[x]
      end end
  end;

invariant "map points to a page holding its LBA"
  forall x: lba_t do
    map[x].mapped ->
      ((segment[map[x].ppa.seg].page[map[x].ppa.slot].written
        & segment[map[x].ppa.seg].page[map[x].ppa.slot].lba = x)
       | host_unapplied(x))
  end;

invariant "at rest the map holds the newest data"
  quiescent() ->
    forall x: lba_t do
      last_seq[x] > 0 ->
        (map[x].mapped
         & segment[map[x].ppa.seg].page[map[x].ppa.slot].written
         & segment[map[x].ppa.seg].page[map[x].ppa.slot].seq = last_seq[x])
    end;

liveness "everything drains" quiescent();
