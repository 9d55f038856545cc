-- Cycle model of the validity pipeline, one rule firing per core_clk cycle,
-- at 2 tags, an output capacity of 3 and segments of 1 and 2 records.
-- Left out: the sorter and merge tree (the merge output is free input), the
-- hazard table (its hit is a free input for every record whose page check
-- passed, and hazard.m checks the table), map contents (a response returns
-- the record's own page or unmapped), the mc_req port (always ready, and a
-- response may come in the cycle after the request), resets and the APB
-- counters. A tag returns to the free list with its outstanding bit in the
-- decision cycle R+3, two cycles later than in the RTL. MARKER_PATIENCE is 2
-- instead of 24. With 2 tags and segments of at most 2 records the decision
-- stage always empties within a few cycles, so a waiting marker never needs
-- its forced gap here. The model checks that the gap and the held credit
-- are safe, not that they bound the wait. The output queue is kept as a
-- count, because every check on rl is made as a word enters the queue, in
-- order. Records carry no LBA or sequence, because slot and parity already
-- tell every lookup in flight apart.

const
  TAGS: 2;
  FIFO_DEPTH: 3;                -- output queue and rl port register, 8 in the RTL
  MARKER_PATIENCE: 2;           -- 24 in the RTL

  -- rule switches, all false for the intended pipeline
  NO_PARITY_WAIT: false;        -- first record does not wait for its parity's count
  NO_OUTSTANDING_CHECK: false;  -- responses are not checked against the outstanding vector
  FREE_TAG_AT_READ: false;      -- tag returns to the free list when the tracking RAM is read
  WAITING_MARKER_TAKES_END_SLOT: false; -- waiting marker ignores another segment's last record
  STALE_END_RETURNS_CREDIT: false;      -- stale last record returns its credit at the decision
  END_COUNT_SKIPS_LAST: false;  -- the end leaves without the R+4 count of its own record
  END_COUNT_SKIPS_DECIDE: false; -- R+3 counts miss the record decided in the cycle before
  END_MISSES_DECIDE: false;     -- end detection ignores the lookup in the R+4 stage
  GAP_WHILE_GAP_COMING: false;  -- forced gap ignores a gap already on its way

type
  tag_t: 0..TAGS-1;
  slot_t: 0..1;
  count_t: 0..2;
  segnum_t: 0..3;               -- segment numbers in flight differ by less than 4
  parity_t: 0..1;
  credit_t: 0..FIFO_DEPTH+2;    -- room above the depth for a broken return rule
  wait_t: 0..MARKER_PATIENCE;

  context_t: record             -- tracking RAM word
    slot: slot_t;
    parity: parity_t;
  end;

  page_t: record
    segnum: segnum_t;
    slot: slot_t;
  end;

  stage_t: record              -- R+1 and R+2
    valid: boolean;
    tag: tag_t;
    mapped: boolean;
    ppa: page_t;
    context: context_t;
  end;

  query_t: record               -- R+3
    valid: boolean;
    tag: tag_t;
    parity: parity_t;
    page_ok: boolean;
  end;

  parity_state_t: record
    busy: boolean;              -- segment number latched and still in use
    segnum: segnum_t;
    outstanding: count_t;       -- lookups issued, not yet past R+4
    end_pending: boolean;       -- last record taken, end not yet queued
    relocated: count_t;         -- counts of the records past R+4
    stale: count_t;
    crc_bad: count_t;
  end;

  rl_t: record                  -- output word
    marker: boolean;
    last: boolean;              -- end of segment, on an entry or a marker
    waiting: boolean;           -- checker only, marker of a segment with no lookup left
    segnum: segnum_t;
    relocated: count_t;
    stale: count_t;
    crc_bad: count_t;
  end;

  decide_t: record              -- R+4 stage
    lookup: boolean;            -- a lookup was decided in R+3
    parity: parity_t;
    live: boolean;
    end_stale: boolean;         -- stale last record, its word becomes a marker
    word_valid: boolean;
    word: rl_t;
  end;

  ghost_segment_t: record       -- what the merge sent, kept by the checker
    active: boolean;            -- started, end not yet in the output queue
    count: count_t;
    relocated: count_t;
    stale: count_t;
    crc_bad: count_t;
    undecided: count_t;
    may_wait: boolean;          -- last record taken with no lookup undecided
    sent: count_t;              -- entries queued before the end
  end;

  ghost_lookup_t: record
    inflight: boolean;
    page: page_t;
  end;

var
  -- MERGE OUTPUT
  merge_active: boolean;        -- inside a segment
  merge_segnum: segnum_t;
  merge_count: count_t;
  merge_index: slot_t;
  next_segnum: segnum_t;

  -- ISSUE AND TABLES
  free_tag: array [tag_t] of boolean;
  outstanding: array [tag_t] of boolean;
  tracking: array [tag_t] of context_t;
  parity: array [parity_t] of parity_state_t;

  -- RESPONSE PIPELINE
  rsp_ready: boolean;           -- mc_rsp_ready flop
  read_stage: stage_t;          -- response registered, tracking RAM read
  check_stage: stage_t;         -- context out of the RAM, page check
  query_stage: query_t;         -- hazard query and decision
  decide: decide_t;
  queued: 0..FIFO_DEPTH;        -- words in the output queue
  credit: credit_t;             -- output places not yet promised
  late_credit: boolean;         -- unexpected tag, credit back in the next cycle
  rl_credit: boolean;           -- word left on rl, credit back in the next cycle
  marker_turn: parity_t;
  marker_waited: wait_t;

  -- CHECKER
  ghost_segment: array [segnum_t] of ghost_segment_t;
  ghost_lookup: array [tag_t] of ghost_lookup_t;
  forced_gap: array [0..3] of boolean; -- forced gap at mc_rsp, in R+1, R+2, R+3


-- FUNCTIONS

-- accepted responses and words that need an output place
function promised(): 0..FIFO_DEPTH+4;
var
  n: 0..FIFO_DEPTH+4;
begin
  n := queued;
  if read_stage.valid then n := n + 1; end;
  if check_stage.valid then n := n + 1; end;
  if query_stage.valid then n := n + 1; end;
  if decide.word_valid then n := n + 1; end;
  return n;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_query(var s: query_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_parity(p: parity_t);
begin
  undefine parity[p];
  parity[p].busy := false;
  parity[p].outstanding := 0;
  parity[p].end_pending := false;
end;

procedure clear_decide(var d: decide_t);
begin
  undefine d;
  d.lookup := false;
  d.word_valid := false;
end;

function drained(): boolean;
begin
  return !merge_active & !read_stage.valid & !check_stage.valid & !query_stage.valid
         & !decide.lookup & !decide.word_valid & queued = 0 & credit = FIFO_DEPTH
         & forall q: parity_t do !parity[q].busy end
         & forall t: tag_t do !outstanding[t] end;
end;

-- End word of parity q as R+3 forms it. The counts hold the records past
-- R+4, and the one in R+4 now unless END_COUNT_SKIPS_DECIDE.
procedure end_word(q: parity_t; forward: boolean; var m: rl_t);
begin
  undefine m;
  m.marker := false;
  m.last := true;
  m.waiting := false;
  m.segnum := parity[q].segnum;
  m.relocated := parity[q].relocated;
  m.stale := parity[q].stale;
  m.crc_bad := parity[q].crc_bad;
  if forward & !END_COUNT_SKIPS_DECIDE then
    if decide.live then
      m.relocated := m.relocated + 1;
    else
      m.stale := m.stale + 1;
    end;
  end;
end;


-- START

startstate "reset"
begin
  merge_active := false;
  undefine merge_segnum;
  undefine merge_count;
  undefine merge_index;
  next_segnum := 0;
  undefine tracking;
  for t: tag_t do
    free_tag[t] := true;
    outstanding[t] := false;
  end;
  for p: parity_t do
    clear_parity(p);
  end;
  rsp_ready := true;
  clear_stage(read_stage);
  clear_stage(check_stage);
  clear_query(query_stage);
  clear_decide(decide);
  queued := 0;
  credit := FIFO_DEPTH;
  late_credit := false;
  rl_credit := false;
  marker_turn := 0;
  marker_waited := 0;
  undefine ghost_segment;
  for n: segnum_t do
    ghost_segment[n].active := false;
  end;
  undefine ghost_lookup;
  for t: tag_t do
    ghost_lookup[t].inflight := false;
  end;
  for i: 0..3 do
    forced_gap[i] := false;
  end;
end;


-- ONE CYCLE
--
-- input: 0 none, 1 bad CRC, 2 good record, plus 2 when the record opens a
--        segment of 2
-- response: 0 none, 1..2*TAGS tag and kind (unmapped, own page), then an
--           unexpected tag
-- hit: hazard hit for the record in the decision stage

ruleset
  input: 0..4;
  response: 0..3*TAGS;
  hit: boolean;
  rl_ready: boolean
do
rule "cycle"
  (merge_active -> input <= 2)
  & (rl_ready -> queued > 0)
  & (response = 0 | response > 2*TAGS |
       (ghost_lookup[(response - 1) / 2].inflight))
  & (response <= 2*TAGS
     | (!outstanding[response - 2*TAGS - 1] & free_tag[response - 2*TAGS - 1]))
  & (response = 0 | rsp_ready)
  & (hit -> query_stage.valid & query_stage.page_ok)
==>
var
  issued: boolean;
  tag: tag_t;
  first: boolean;
  p: parity_t;
  live: boolean;
  candidate: boolean;
  decide_same: boolean;
  end_lookup: boolean;
  next_decide: decide_t;
  idle: array [parity_t] of boolean;
  marker_ready: array [parity_t] of boolean;
  marker_wait: boolean;
  marker_parity: parity_t;
  marker_room: boolean;
  marker_insert: boolean;
  impatient: boolean;
  bubble_coming: boolean;
  force_bubble: boolean;
  marker_hold: boolean;
  read_valid: boolean;
  credit_next: 0..FIFO_DEPTH+6;
  returned_credit: 0..4;
  word: rl_t;
  read_tag_valid: boolean;
  read_tag: tag_t;
  write_tag_valid: boolean;
  write_tag: tag_t;
  next_read: stage_t;
  next_check: stage_t;
  next_query: query_t;
  rec_crc_good: boolean;
  size: 1..2;
  response_tag: tag_t;
  done: boolean;
begin
  -- segment flops as they stand at the start of the cycle
  for q: parity_t do
    idle[q] := !parity[q].busy;
    marker_ready[q] := parity[q].end_pending & parity[q].outstanding = 0;
  end;
  marker_wait := marker_ready[0] | marker_ready[1];
  if marker_ready[marker_turn] then
    marker_parity := marker_turn;
  else
    marker_parity := 1 - marker_turn;
  end;
  marker_room := credit > (read_stage.valid ? 1 : 0) + (rsp_ready ? 1 : 0);
  impatient := marker_waited = MARKER_PATIENCE;
  bubble_coming := !rsp_ready | !read_stage.valid | !check_stage.valid;
  read_valid := read_stage.valid;
  returned_credit := 0;
  if late_credit then
    returned_credit := returned_credit + 1;
  end;
  if rl_credit then
    returned_credit := returned_credit + 1;
  end;
  clear_decide(next_decide);
  candidate := false;
  end_lookup := false;

  -- RL PORT
  rl_credit := rl_ready & queued > 0;
  if rl_credit then
    queued := queued - 1;
  end;

  -- QUERY STAGE (R+3)
  -- hazard query and decision
  if query_stage.valid then
    alias q: query_stage.parity do
    alias t: query_stage.tag do
      assert outstanding[t] "response for a tag with no lookup in flight";
      assert ghost_lookup[t].inflight = false "decision for a lookup still at the map cache";
      candidate := query_stage.page_ok;
      live := candidate & !hit;

      alias g: ghost_segment[ghost_lookup[t].page.segnum] do
        if live then
          g.relocated := g.relocated + 1;
        else
          g.stale := g.stale + 1;
        end;
        g.undecided := g.undecided - 1;
      end;

      -- The last lookup carries the segment end: on its entry when live, or
      -- as a marker in its slot when stale. The lookup in R+4 is still in
      -- the parity's count.
      decide_same := decide.lookup & decide.parity = q;
      if END_MISSES_DECIDE then
        end_lookup := parity[q].end_pending & parity[q].outstanding = 1;
      else
        end_lookup := parity[q].end_pending
                      & parity[q].outstanding = (decide_same ? 2 : 1);
      end;

      next_decide.lookup := true;
      next_decide.parity := q;
      next_decide.live := live;
      next_decide.end_stale := end_lookup & !live;
      if end_lookup then
        cover "live last record carries its segment end" live;
        cover "stale last record gives its slot to a marker" !live;
        cover "last record right behind another of its segment" decide_same;
        end_word(q, decide_same, next_decide.word);
        next_decide.word_valid := true;
        parity[q].end_pending := false;
      elsif live then
        undefine next_decide.word;
        next_decide.word.marker := false;
        next_decide.word.last := false;
        next_decide.word.waiting := false;
        next_decide.word.segnum := parity[q].segnum;
        next_decide.word_valid := true;
      end;

      outstanding[t] := false;
      if !FREE_TAG_AT_READ then
        free_tag[t] := true;
      end;
      undefine tracking[t];
      undefine ghost_lookup[t];
      ghost_lookup[t].inflight := false;
    end;
    end;
  end;

  -- WAITING MARKER
  -- Only a segment whose last record was taken with no lookup undecided
  -- waits. Its marker takes a slot with no relocation candidate and no other
  -- segment's end, and only with a credit left over for the response that
  -- may be accepted in this cycle, because the compare stage cannot stall.
  cover "waiting marker gives way to another segment's end"
    marker_wait & !candidate & end_lookup & marker_room;
  marker_insert := marker_wait & !candidate
                   & (!end_lookup | WAITING_MARKER_TAKES_END_SLOT) & marker_room;
  if marker_insert then
    cover "waiting marker takes the slot of its forced gap" forced_gap[3];
    undefine next_decide.word;
    next_decide.word.marker := true;
    next_decide.word.last := true;
    next_decide.word.waiting := true;
    next_decide.word.segnum := parity[marker_parity].segnum;
    next_decide.word.relocated := parity[marker_parity].relocated;
    next_decide.word.stale := parity[marker_parity].stale;
    next_decide.word.crc_bad := parity[marker_parity].crc_bad;
    next_decide.word_valid := true;
    parity[marker_parity].end_pending := false;
    marker_turn := 1 - marker_parity;
  end;

  -- DECIDE STAGE (R+4)
  -- The end word gets its own record's count here. A stale last record's
  -- word leaves as a marker.
  if decide.word_valid then
    word := decide.word;
    if decide.lookup & decide.end_stale then
      word.marker := true;
      if !END_COUNT_SKIPS_LAST then
        word.stale := word.stale + 1;
      end;
    elsif word.last & !word.marker then
      if !END_COUNT_SKIPS_LAST then
        word.relocated := word.relocated + 1;
      end;
    end;

    -- OUTPUT QUEUE
    -- One word a cycle enters the queue, and rl sees the words in this order.
    assert queued < FIFO_DEPTH "output FIFO overflow";
    queued := queued + 1;
    alias g: ghost_segment[word.segnum] do
      if word.last then
        assert g.active "second end for one segment";
        assert g.relocated + g.stale + g.crc_bad = g.count
          "segment end before every record of the segment is decided";
        assert word.relocated + word.stale + word.crc_bad = g.count
          "end counts do not add up to the record count";
        assert word.relocated = g.relocated & word.stale = g.stale
               & word.crc_bad = g.crc_bad
          "end counts differ from the segment's own records";
        assert g.sent + (word.marker ? 0 : 1) = g.relocated
          "relocated record missing on rl";
        assert !word.waiting | g.may_wait
          "segment end takes an rl beat beyond its records";
        undefine g;
        g.active := false;
      else
        assert g.active "entry after its segment's end";
        g.sent := g.sent + 1;
      end;
    end;
  end;
  if decide.lookup then
    alias d: parity[decide.parity] do
      d.outstanding := d.outstanding - 1;
      if decide.live then
        d.relocated := d.relocated + 1;
      else
        d.stale := d.stale + 1;
        if !decide.end_stale | STALE_END_RETURNS_CREDIT then
          returned_credit := returned_credit + 1;
        end;
      end;
    end;
  end;

  -- CHECK STAGE (R+2)
  -- PPA check against the latched segment number
  clear_query(next_query);
  if check_stage.valid then
    alias c: check_stage.context do
    alias t: check_stage.tag do
      assert parity[c.parity].busy "response for a parity with no segment";
      assert c.slot = ghost_lookup[t].page.slot
        "response matched to another record's context";
      assert parity[c.parity].segnum = ghost_lookup[t].page.segnum
        "response matched to another segment's number";
      next_query.valid := true;
      next_query.tag := t;
      next_query.parity := c.parity;
      next_query.page_ok := check_stage.mapped;
      if check_stage.mapped then
        next_query.page_ok := check_stage.ppa.segnum = parity[c.parity].segnum
                              & check_stage.ppa.slot = c.slot;
      end;
    end;
    end;
  end;

  -- READ STAGE (R+1)
  -- An unexpected tag is dropped here and never reads the tracking RAM.
  read_tag_valid := false;
  undefine read_tag;
  late_credit := false;
  clear_stage(next_check);
  if read_stage.valid then
    if outstanding[read_stage.tag] | NO_OUTSTANDING_CHECK then
      next_check := read_stage;
      next_check.context := tracking[read_stage.tag];
      read_tag_valid := true;
      read_tag := read_stage.tag;
      if FREE_TAG_AT_READ then
        free_tag[read_stage.tag] := true;
      end;
    else
      late_credit := true;
    end;
  end;

  -- MC_RSP PORT (R)
  clear_stage(next_read);
  if response >= 1 then
    next_read.valid := true;
    if response > 2*TAGS then
      response_tag := response - 2*TAGS - 1;
      next_read.tag := response_tag;
      next_read.mapped := false;
    else
      response_tag := (response - 1) / 2;
      next_read.tag := response_tag;
      alias g: ghost_lookup[response_tag] do
        next_read.mapped := (response - 1) % 2 = 1;
        if next_read.mapped then
          next_read.ppa := g.page;
        end;
        g.inflight := false;
      end;
    end;
  end;

  -- ISSUE
  issued := false;
  write_tag_valid := false;
  undefine write_tag;
  if input >= 1 then
    rec_crc_good := (input - 1) % 2 = 1;
    size := (input - 1) / 2 + 1;
    first := !merge_active;
    if first then
      p := next_segnum % 2;
    else
      p := merge_segnum % 2;
    end;

    -- first record of a segment waits for its parity to drain and its
    -- previous end to be queued
    if first & !NO_PARITY_WAIT then
      issued := idle[p];
    else
      issued := true;
    end;

    if issued & rec_crc_good then
      issued := exists t: tag_t do free_tag[t] end;
    end;

    if issued then
      if first then
        merge_active := true;
        merge_segnum := next_segnum;
        merge_count := size;
        merge_index := 0;
        next_segnum := (next_segnum + 1) % 4;
        parity[p].busy := true;
        parity[p].segnum := merge_segnum;
        parity[p].end_pending := false;
        parity[p].relocated := 0;
        parity[p].stale := 0;
        parity[p].crc_bad := 0;
        assert !ghost_segment[merge_segnum].active "segment number still in use";
        ghost_segment[merge_segnum].active := true;
        ghost_segment[merge_segnum].count := size;
        ghost_segment[merge_segnum].relocated := 0;
        ghost_segment[merge_segnum].stale := 0;
        ghost_segment[merge_segnum].crc_bad := 0;
        ghost_segment[merge_segnum].undecided := 0;
        ghost_segment[merge_segnum].sent := 0;
      end;

      alias g: ghost_segment[merge_segnum] do
        if rec_crc_good then
          done := false;
          for t: tag_t do
            if !done & free_tag[t] then
              assert !outstanding[t] "tag reused while outstanding";
              tag := t;
              done := true;
            end;
          end;
          free_tag[tag] := false;
          outstanding[tag] := true;
          tracking[tag].slot := merge_index;
          tracking[tag].parity := p;
          write_tag_valid := true;
          write_tag := tag;
          parity[p].outstanding := parity[p].outstanding + 1;
          g.undecided := g.undecided + 1;
          ghost_lookup[tag].inflight := true;
          ghost_lookup[tag].page.segnum := merge_segnum;
          ghost_lookup[tag].page.slot := merge_index;
        else
          parity[p].crc_bad := parity[p].crc_bad + 1;
          g.crc_bad := g.crc_bad + 1;
        end;

        if merge_index + 1 = merge_count then
          parity[p].end_pending := true;
          g.may_wait := g.undecided = 0;
          merge_active := false;
          undefine merge_segnum;
          undefine merge_count;
          undefine merge_index;
        else
          merge_index := merge_index + 1;
        end;
      end;
    end;
  end;

  -- The map cache never answers a tag of this engine that it was not asked
  -- for, so an unexpected tag is not sent in the cycle that tag is issued.
  if response > 2*TAGS & write_tag_valid then
    if write_tag = response_tag then
      clear_stage(next_read);
    end;
  end;

  if read_tag_valid & write_tag_valid then
    assert read_tag != write_tag "tracking RAM word read in the cycle it is written";
  end;

  read_stage := next_read;
  check_stage := next_check;
  query_stage := next_query;
  decide := next_decide;

  -- A parity is free again once its last lookup has left R+4 and its end
  -- is queued. Its end is then in the output queue or, for a waiting
  -- marker, in the R+4 stage.
  for q: parity_t do
    if parity[q].busy & parity[q].outstanding = 0 & !parity[q].end_pending
       & !(merge_active & merge_segnum % 2 = q) then
      assert !ghost_segment[parity[q].segnum].active
             | (decide.word_valid & decide.word.last
                & decide.word.segnum = parity[q].segnum)
        "segment closed without its end on rl";
      clear_parity(q);
    end;
  end;

  -- RESPONSE CREDITS
  -- A response takes its credit in R+1. A waiting marker past its patience
  -- holds back one more credit and forces one gap in mc_rsp_ready, unless a
  -- gap is already on its way.
  credit_next := credit + returned_credit;
  if read_valid then
    assert credit_next >= 1 "output credits underflow";
    credit_next := credit_next - 1;
  end;
  if marker_insert then
    assert credit_next >= 1 "output credits underflow";
    credit_next := credit_next - 1;
  end;
  assert credit_next <= FIFO_DEPTH "output credits above the queue depth";
  credit := credit_next;

  marker_hold := marker_wait & !marker_insert & impatient;
  if GAP_WHILE_GAP_COMING then
    force_bubble := marker_hold;
  else
    force_bubble := marker_hold & !bubble_coming;
  end;
  cover "waiting marker forces a gap" force_bubble;

  forced_gap[3] := forced_gap[2];
  forced_gap[2] := forced_gap[1];
  forced_gap[1] := forced_gap[0];
  forced_gap[0] := force_bubble;

  if !marker_wait | marker_insert then
    marker_waited := 0;
  elsif !impatient then
    marker_waited := marker_waited + 1;
  end;

  rsp_ready := (credit > (rsp_ready ? 1 : 0) + (marker_hold ? 1 : 0)) & !force_bubble;
end;
end;


-- PROPERTIES

invariant "output FIFO has room for every accepted response"
  promised() <= FIFO_DEPTH;

invariant "outstanding tags are not free"
  forall t: tag_t do outstanding[t] -> !free_tag[t] end;

invariant "at most one forced gap on its way"
  (forced_gap[0] ? 1 : 0) + (forced_gap[1] ? 1 : 0) + (forced_gap[2] ? 1 : 0) <= 1;

liveness "every segment can end" drained();
