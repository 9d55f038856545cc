-- Cycle model of the validity pipeline and the hazard table, one rule firing
-- per core_clk cycle, at 2 LBAs, 2 tags, 2 hazard entries and segments of 1
-- and 2 records.
-- Left out: the sorter and merge tree (the merge output is free input), map
-- contents (a response returns the record's own page or unmapped), map
-- latency beyond one cycle, unmatched acknowledgments, resets, the APB
-- counters, the 16-bit sequence wrap, the marker's patience counter and
-- forced gap (a waiting marker may wait for ever, and the map cache may stop
-- answering), the turn between two waiting markers (parity 0 goes first) and
-- the split of the end counts over R+3 and R+4. Page check and decision share
-- one stage. The output queue is kept as a count, because every check on rl
-- is made as a word enters the queue, in order.
-- Records carry LBA 0 with sequence 0 or 1, and completions carry LBA 0 or 1
-- with sequence 1, which covers a newer entry, an equal entry and another
-- LBA. The mc_req port is always ready.

const
  TAGS: 2;
  ENTRIES: 2;
  FIFO_DEPTH: 2;                -- output queue towards rl, port register included

  -- The liveness proof runs on one thread and takes too long with beats of
  -- two completions, so it has a run of its own with single beats.
  PAIR_BEATS: true;             -- fb_cmp beats may carry two completions
  PROVE_LIVENESS: false;        -- prove that every segment can end

  -- rule switches, all false for the intended pipeline
  NO_PARITY_WAIT: false;        -- first record does not wait for its parity's count
  NO_OUTSTANDING_CHECK: false;  -- responses are not checked against the outstanding vector
  FREE_TAG_AT_READ: false;      -- tag returns to the free list when the tracking RAM is read
  WAITING_MARKER_TAKES_END_SLOT: false; -- waiting marker ignores another segment's last record
  STALE_END_RETURNS_CREDIT: false;      -- stale last record returns its credit at the decision

type
  lba_t: 0..1;
  seq_t: 0..1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..1;
  count_t: 0..2;
  segnum_t: 0..3;               -- segment numbers in flight differ by less than 4
  parity_t: 0..1;
  lane_t: 0..1;

  context_t: record             -- tracking RAM word
    lba: lba_t;
    seq: seq_t;
    slot: slot_t;
    parity: parity_t;
  end;

  page_t: record
    segnum: segnum_t;
    slot: slot_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    mapped: boolean;
    ppa: page_t;
    context: context_t;
  end;

  parity_state_t: record
    busy: boolean;              -- segment started, end not yet queued
    segnum: segnum_t;
    outstanding: count_t;
    end_pending: boolean;       -- last record taken, end not yet queued
    relocated: count_t;
    stale: count_t;
    crc_bad: count_t;
  end;

  fill_t: record
    valid: boolean;
    lba: lba_t;
  end;

  entry_state_t: record
    valid: boolean;
    lba: lba_t;
    seq: seq_t;
  end;

  rl_t: record                  -- word in the output slot of one cycle
    marker: boolean;
    last: boolean;              -- end of segment, on an entry or a marker
    segnum: segnum_t;
    relocated: count_t;
    stale: count_t;
    crc_bad: count_t;
  end;

  ghost_segment_t: record       -- what the merge sent, kept by the checker
    active: boolean;            -- started, end not yet in the output queue
    count: count_t;
    relocated: count_t;
    stale: count_t;
    crc_bad: count_t;
  end;

  ghost_lookup_t: record
    inflight: boolean;
    page: page_t;
    lba: lba_t;
    seq: seq_t;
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
  compare_stage: stage_t;       -- context out of the RAM, hazard compare
  queued: 0..FIFO_DEPTH;        -- words in the output queue
  credit: 0..2*FIFO_DEPTH;      -- output places not yet promised

  -- HAZARD TABLE AND APPEND SIDE
  cmp_ready: boolean;           -- fb_cmp_ready flop
  credits: 0..ENTRIES;
  append_1: array [lane_t] of fill_t;
  append_2: array [lane_t] of fill_t;   -- fill_valid to the table
  hazard: array [entry_t] of entry_state_t;
  ack_valid: boolean;
  ack_lba: lba_t;

  -- CHECKER
  ghost_segment: array [segnum_t] of ghost_segment_t;
  ghost_lookup: array [tag_t] of ghost_lookup_t;


-- FUNCTIONS

function in_pipeline(): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if read_stage.valid then n := n + 1; end;
  if compare_stage.valid then n := n + 1; end;
  return n;
end;

function hazard_hit(x: lba_t; s: seq_t): boolean;
begin
  return exists e: entry_t do
    hazard[e].valid & hazard[e].lba = x & hazard[e].seq > s end;
end;

function pending_acks(x: lba_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if hazard[e].valid then
      if hazard[e].lba = x then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held_entries(): 0..3*ENTRIES;
var
  n: 0..3*ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if hazard[e].valid then n := n + 1; end;
  end;
  for l: lane_t do
    if append_1[l].valid then n := n + 1; end;
    if append_2[l].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_parity(p: parity_t);
begin
  undefine parity[p];
  parity[p].busy := false;
end;

function drained(): boolean;
begin
  return !merge_active & !read_stage.valid & !compare_stage.valid & queued = 0
         & forall q: parity_t do !parity[q].busy end
         & forall t: tag_t do !outstanding[t] end;
end;

procedure end_word(q: parity_t; live: boolean; var m: rl_t);
begin
  undefine m;
  m.marker := !live;
  m.last := true;
  m.segnum := parity[q].segnum;
  m.relocated := parity[q].relocated;
  m.stale := parity[q].stale;
  m.crc_bad := parity[q].crc_bad;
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
  clear_stage(compare_stage);
  queued := 0;
  credit := FIFO_DEPTH;
  cmp_ready := true;
  credits := ENTRIES;
  undefine append_1;
  undefine append_2;
  for l: lane_t do
    append_1[l].valid := false;
    append_2[l].valid := false;
  end;
  undefine hazard;
  for e: entry_t do
    hazard[e].valid := false;
  end;
  ack_valid := false;
  undefine ack_lba;
  undefine ghost_segment;
  for n: segnum_t do
    ghost_segment[n].active := false;
  end;
  undefine ghost_lookup;
  for t: tag_t do
    ghost_lookup[t].inflight := false;
  end;
end;


-- ONE CYCLE
--
-- input: 0 none, 1..3 bad CRC or good record with sequence 0 or 1, plus 3
--        when the record opens a segment of 2
-- response: 0 none, 1..4 tag and kind (unmapped, own page), 5..6
--           unexpected tag
-- beat: 0 none, 1..2 one completion, 3..4 two completions (LBA 0 first)

ruleset
  input: 0..6;
  response: 0..6;
  beat: 0..4;
  ack: 0..ENTRIES;
  rl_ready: boolean
do
rule "cycle"
  (merge_active -> input <= 3)
  & (rl_ready -> queued > 0)
  & (response = 0 | response >= 5 |
       (ghost_lookup[(response - 1) / 2].inflight))
  & (response < 5 | (!outstanding[response - 5] & free_tag[response - 5]))
  & (beat = 0 | cmp_ready)
  & (beat <= 2 | PAIR_BEATS)
  & (ack = 0 | (hazard[ack - 1].valid
                & (!ack_valid | ack_lba != hazard[ack - 1].lba
                   | pending_acks(hazard[ack - 1].lba) >= 2)))
  & (response = 0 | rsp_ready)
==>
var
  issued: boolean;
  tag: tag_t;
  first: boolean;
  p: parity_t;
  page_ok: boolean;
  hit: boolean;
  live: boolean;
  candidate: boolean;
  end_lookup: boolean;
  slot_valid: boolean;
  slot: rl_t;
  closed: array [parity_t] of boolean;
  closed_segnum: array [parity_t] of segnum_t;
  idle: array [parity_t] of boolean;
  marker_ready: array [parity_t] of boolean;
  inserted: boolean;
  read_tag_valid: boolean;
  read_tag: tag_t;
  write_tag_valid: boolean;
  write_tag: tag_t;
  next_read: stage_t;
  next_compare: stage_t;
  rec_lba: lba_t;
  rec_seq: seq_t;
  rec_crc_good: boolean;
  kind: 0..2;
  size: 1..2;
  response_tag: tag_t;
  retired: boolean;
  retired_entry: entry_t;
  new_ack_lba: lba_t;
  done: boolean;
  taken: 0..2;
  returned: 0..1;
begin
  if ack >= 1 then
    new_ack_lba := hazard[ack - 1].lba;
  end;

  -- segment flops as they stand at the start of the cycle
  for q: parity_t do
    idle[q] := !parity[q].busy;
    marker_ready[q] := parity[q].busy & parity[q].end_pending & parity[q].outstanding = 0;
    closed[q] := false;
    undefine closed_segnum[q];
  end;
  slot_valid := false;
  undefine slot;
  candidate := false;
  end_lookup := false;

  -- RL PORT
  if rl_ready & queued > 0 then
    queued := queued - 1;
    credit := credit + 1;
  end;

  -- COMPARE STAGE
  -- PPA check against the latched segment number and hazard query, both
  -- from what the tables hold in this cycle
  clear_stage(next_compare);
  if compare_stage.valid then
    alias c: compare_stage.context do
    alias t: compare_stage.tag do
      assert outstanding[t] "response for a tag with no lookup in flight";
      assert ghost_lookup[t].inflight = false "compare for a lookup still at the map cache";
      assert parity[c.parity].busy "response for a parity with no segment";
      assert c.lba = ghost_lookup[t].lba & c.seq = ghost_lookup[t].seq
             & c.slot = ghost_lookup[t].page.slot
        "response matched to another record's context";
      assert parity[c.parity].segnum = ghost_lookup[t].page.segnum
        "response matched to another segment's number";

      page_ok := compare_stage.mapped;
      if page_ok then
        page_ok := compare_stage.ppa.segnum = parity[c.parity].segnum
                 & compare_stage.ppa.slot = c.slot;
      end;
      hit := hazard_hit(c.lba, c.seq);
      candidate := page_ok;
      live := page_ok & !hit;

      alias g: ghost_segment[ghost_lookup[t].page.segnum] do
        if live then
          parity[c.parity].relocated := parity[c.parity].relocated + 1;
          g.relocated := g.relocated + 1;
        else
          parity[c.parity].stale := parity[c.parity].stale + 1;
          g.stale := g.stale + 1;
        end;
      end;

      -- The last lookup carries the segment end: on its entry when live, or
      -- as a marker in its slot when stale. The stale one keeps its credit
      -- for that marker.
      end_lookup := parity[c.parity].end_pending & parity[c.parity].outstanding = 1;
      if end_lookup then
        cover "live last record carries its segment end" live;
        cover "stale last record gives its slot to a marker" !live;
        end_word(c.parity, live, slot);
        slot_valid := true;
        if !live & STALE_END_RETURNS_CREDIT then
          credit := credit + 1;
        end;
      elsif live then
        undefine slot;
        slot.marker := false;
        slot.last := false;
        slot.segnum := parity[c.parity].segnum;
        slot_valid := true;
      else
        credit := credit + 1;
      end;

      parity[c.parity].outstanding := parity[c.parity].outstanding - 1;
      if end_lookup then
        closed[c.parity] := true;
        closed_segnum[c.parity] := parity[c.parity].segnum;
        clear_parity(c.parity);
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

  -- READ STAGE
  -- An unexpected tag is dropped here and never reads the tracking RAM.
  read_tag_valid := false;
  undefine read_tag;
  if read_stage.valid then
    if outstanding[read_stage.tag] | NO_OUTSTANDING_CHECK then
      next_compare := read_stage;
      next_compare.context := tracking[read_stage.tag];
      read_tag_valid := true;
      read_tag := read_stage.tag;
      if FREE_TAG_AT_READ then
        free_tag[read_stage.tag] := true;
      end;
    else
      credit := credit + 1;
    end;
  end;

  -- MC_RSP PORT
  clear_stage(next_read);
  if response >= 1 then
    next_read.valid := true;
    credit := credit - 1;
    if response >= 5 then
      response_tag := response - 5;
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

  -- WAITING MARKER
  -- Only a segment whose last record was taken with no lookup undecided
  -- waits. Its marker takes a slot with no relocation candidate and no other
  -- segment's end, and only with a credit to spare, because the compare stage
  -- cannot stall.
  inserted := false;
  for q: parity_t do
    cover "waiting marker gives way to another segment's end"
      marker_ready[q] & !candidate & end_lookup & credit >= 1;
    if !inserted & marker_ready[q] & !candidate
       & (!end_lookup | WAITING_MARKER_TAKES_END_SLOT) & credit >= 1 then
      end_word(q, false, slot);
      slot_valid := true;
      credit := credit - 1;
      closed[q] := true;
      closed_segnum[q] := parity[q].segnum;
      clear_parity(q);
      inserted := true;
    end;
  end;

  -- ISSUE
  issued := false;
  write_tag_valid := false;
  undefine write_tag;
  if input >= 1 then
    kind := (input - 1) % 3;
    size := (input - 1) / 3 + 1;
    rec_crc_good := kind >= 1;
    if rec_crc_good then
      rec_lba := 0;
      rec_seq := kind - 1;
    end;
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
        parity[p].outstanding := 0;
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
      end;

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
        tracking[tag].lba := rec_lba;
        tracking[tag].seq := rec_seq;
        tracking[tag].slot := merge_index;
        tracking[tag].parity := p;
        write_tag_valid := true;
        write_tag := tag;
        parity[p].outstanding := parity[p].outstanding + 1;
        ghost_lookup[tag].inflight := true;
        ghost_lookup[tag].page.segnum := merge_segnum;
        ghost_lookup[tag].page.slot := merge_index;
        ghost_lookup[tag].lba := rec_lba;
        ghost_lookup[tag].seq := rec_seq;
      else
        parity[p].crc_bad := parity[p].crc_bad + 1;
        ghost_segment[merge_segnum].crc_bad := ghost_segment[merge_segnum].crc_bad + 1;
      end;

      if merge_index + 1 = merge_count then
        parity[p].end_pending := true;
        merge_active := false;
        undefine merge_segnum;
        undefine merge_count;
        undefine merge_index;
      else
        merge_index := merge_index + 1;
      end;
    end;
  end;

  -- The map cache never answers a tag of this engine that it was not asked
  -- for, so an unexpected tag is not sent in the cycle that tag is issued.
  if response >= 5 & write_tag_valid then
    if write_tag = response_tag then
      clear_stage(next_read);
      credit := credit + 1;
    end;
  end;

  if read_tag_valid & write_tag_valid then
    assert read_tag != write_tag "tracking RAM word read in the cycle it is written";
  end;

  read_stage := next_read;
  compare_stage := next_compare;

  -- OUTPUT QUEUE
  -- One word a cycle enters the queue, and rl sees the words in this order.
  if slot_valid then
    assert queued < FIFO_DEPTH "output FIFO overflow";
    queued := queued + 1;
    alias g: ghost_segment[slot.segnum] do
      if slot.last then
        assert g.active "second end for one segment";
        assert g.relocated + g.stale + g.crc_bad = g.count
          "segment end before every record of the segment is decided";
        assert slot.relocated + slot.stale + slot.crc_bad = g.count
          "end counts do not add up to the record count";
        assert slot.relocated = g.relocated & slot.stale = g.stale
               & slot.crc_bad = g.crc_bad
          "end counts differ from the segment's own records";
        undefine g;
        g.active := false;
      else
        assert g.active "entry after its segment's end";
      end;
    end;
  end;

  for q: parity_t do
    if closed[q] then
      assert !ghost_segment[closed_segnum[q]].active
        "segment closed without its end on rl";
    end;
  end;

  -- HAZARD TABLE
  -- one retirement from the registered acknowledgment, then up to two fills
  -- into free entries only
  returned := 0;
  retired := false;
  undefine retired_entry;
  if ack_valid then
    for e: entry_t do
      if !retired & hazard[e].valid then
        if hazard[e].lba = ack_lba then
          undefine hazard[e];
          hazard[e].valid := false;
          retired := true;
          retired_entry := e;
          returned := 1;
        end;
      end;
    end;
    assert retired "acknowledgment for a completion never filled";
    ack_valid := false;
    undefine ack_lba;
  end;

  for l: lane_t do
    if append_2[l].valid then
      done := false;
      for e: entry_t do
        if !done & !hazard[e].valid & !(retired & retired_entry = e) then
          hazard[e].valid := true;
          hazard[e].lba := append_2[l].lba;
          hazard[e].seq := 1;
          done := true;
        end;
      end;
      assert done "fill finds no free hazard entry";
    end;
  end;

  -- MC_ACK PORT
  -- Acknowledgments name entries already visible, since every one comes at
  -- least 8 cycles after its completion was accepted.
  if ack >= 1 then
    ack_valid := true;
    ack_lba := new_ack_lba;
  end;

  -- FB_CMP PORT
  append_2 := append_1;
  undefine append_1;
  for l: lane_t do
    append_1[l].valid := false;
  end;
  taken := 0;
  if beat >= 1 then
    append_1[0].valid := true;
    taken := 1;
    if beat <= 2 then
      append_1[0].lba := beat - 1;
    else
      append_1[0].lba := 0;
      append_1[1].valid := true;
      append_1[1].lba := beat - 3;
      taken := 2;
    end;
  end;
  assert credits + returned >= taken "hazard credits underflow";
  credits := credits + returned - taken;

  -- READY FLOPS
  cmp_ready := credits >= 2;
  rsp_ready := credit >= 1;
end;
end;


-- PROPERTIES

invariant "credits match free hazard entries"
  credits + held_entries() = ENTRIES;

invariant "output FIFO has room for every accepted response"
  queued + in_pipeline() <= FIFO_DEPTH;

invariant "outstanding tags are not free"
  forall t: tag_t do outstanding[t] -> !free_tag[t] end;

liveness "every segment can end" !PROVE_LIVENESS | drained();
