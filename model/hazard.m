-- Cycle model of the hazard table and the append unit's hazard credits, one
-- rule firing per core_clk cycle, at 4 entries and 2 LBAs.
-- Left out: the query (the validity check only reads the table, and
-- validity.m takes its hit as a free input), sequences (every completion
-- carries sequence 1, so an acknowledgment matches on its LBA), unmatched
-- acknowledgments, resets, CTRL.APPEND_EN, the staging side (the stage
-- register is always ready, so the skid buffer stays empty) and slot
-- assignment.

const
  ENTRIES: 4;
  LBAS: 2;

type
  lba_t: 0..LBAS-1;
  entry_t: 0..ENTRIES-1;
  lane_t: 0..1;

  lane_state_t: record
    valid: boolean;
    lba: lba_t;
  end;

  entry_state_t: record
    valid: boolean;
    clear_pending: boolean;     -- matched, cleared at the end of the next cycle
    lba: lba_t;
  end;

var
  cmp_ready: boolean;           -- fb_cmp_ready flop
  credits: 0..ENTRIES;
  decode: array [lane_t] of lane_state_t;   -- beat in the port flops (T+1)
  fill: array [lane_t] of lane_state_t;     -- fill_valid to the table (T+2)
  hazard: array [entry_t] of entry_state_t;
  ack_valid: boolean;
  ack_lba: lba_t;


-- FUNCTIONS

-- entries an acknowledgment of LBA x can still retire
function matchable(x: lba_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if hazard[e].valid & !hazard[e].clear_pending then
      if hazard[e].lba = x then
        n := n + 1;
      end;
    end;
  end;
  if ack_valid then
    if ack_lba = x & n > 0 then
      n := n - 1;
    end;
  end;
  return n;
end;

-- completions that hold a credit
function held_entries(): 0..ENTRIES+2;
var
  n: 0..ENTRIES+2;
begin
  n := 0;
  for e: entry_t do
    if hazard[e].valid & !hazard[e].clear_pending then n := n + 1; end;
  end;
  for l: lane_t do
    if fill[l].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_lanes(var lanes: array [lane_t] of lane_state_t);
begin
  undefine lanes;
  for l: lane_t do
    lanes[l].valid := false;
  end;
end;


-- START

startstate "reset"
begin
  cmp_ready := true;
  credits := ENTRIES;
  clear_lanes(decode);
  clear_lanes(fill);
  undefine hazard;
  for e: entry_t do
    hazard[e].valid := false;
    hazard[e].clear_pending := false;
  end;
  ack_valid := false;
  undefine ack_lba;
end;


-- ONE CYCLE
--
-- beat: 0 none, 1..LBAS one completion, then two completions (LBA 0 first)
-- ack: 0 none, else the acknowledged LBA plus 1

ruleset
  beat: 0..2*LBAS;
  ack: 0..LBAS
do
rule "cycle"
  (beat = 0 | cmp_ready)
  & (ack = 0 | matchable(ack - 1) >= 1)
==>
var
  retire: boolean;
  clearing: entry_t;
  done: boolean;
  lane_count: 0..2;
  credits_next: 0..ENTRIES+1;
  lowest_free: entry_t;
  highest_free: entry_t;
  free_count: 0..ENTRIES;
begin
  -- ACKNOWLEDGMENT MATCH (K+1)
  -- The lowest matching entry is marked now and its credit goes back now,
  -- but the entry is cleared only at the end of the next cycle.
  retire := false;
  undefine clearing;
  if ack_valid then
    for e: entry_t do
      if !retire & hazard[e].valid & !hazard[e].clear_pending then
        if hazard[e].lba = ack_lba then
          retire := true;
          clearing := e;
        end;
      end;
    end;
    assert retire "acknowledgment for a completion never filled";
  end;

  -- FILLS (T+2)
  -- lane 0 takes the lowest free entry, lane 1 the highest
  free_count := 0;
  undefine lowest_free;
  undefine highest_free;
  for e: entry_t do
    if !hazard[e].valid then
      if free_count = 0 then
        lowest_free := e;
      end;
      highest_free := e;
      free_count := free_count + 1;
    end;
  end;
  if fill[0].valid | fill[1].valid then
    cover "fill while an entry waits to be cleared"
      exists e: entry_t do hazard[e].clear_pending end;
    assert free_count >= 1 "fill finds no free hazard entry";
  end;
  if fill[0].valid & fill[1].valid then
    assert free_count >= 2 "two fills find one free hazard entry";
  end;

  for e: entry_t do
    if hazard[e].clear_pending then
      undefine hazard[e];
      hazard[e].valid := false;
      hazard[e].clear_pending := false;
    end;
  end;
  if fill[0].valid then
    hazard[lowest_free].valid := true;
    hazard[lowest_free].lba := fill[0].lba;
  end;
  if fill[1].valid then
    if fill[0].valid then
      hazard[highest_free].valid := true;
      hazard[highest_free].lba := fill[1].lba;
    else
      hazard[lowest_free].valid := true;
      hazard[lowest_free].lba := fill[1].lba;
    end;
  end;
  if retire then
    hazard[clearing].clear_pending := true;
  end;

  -- MC_ACK PORT (K)
  if ack >= 1 then
    ack_valid := true;
    ack_lba := ack - 1;
  else
    ack_valid := false;
    undefine ack_lba;
  end;

  -- DECODE (T+1)
  -- credits are taken here and come back with the retirement pulse
  lane_count := 0;
  for l: lane_t do
    if decode[l].valid then lane_count := lane_count + 1; end;
  end;
  assert lane_count <= credits "hazard credits underflow";
  credits_next := credits - lane_count + (retire ? 1 : 0);
  assert credits_next <= ENTRIES "hazard credits above the entry count";
  fill := decode;

  -- FB_CMP PORT (T)
  clear_lanes(decode);
  if beat >= 1 then
    decode[0].valid := true;
    if beat <= LBAS then
      decode[0].lba := beat - 1;
    else
      decode[0].lba := 0;
      decode[1].valid := true;
      decode[1].lba := beat - LBAS - 1;
    end;
  end;

  -- A beat that may be accepted now is charged two credits before the next
  -- ready is granted.
  if cmp_ready then
    cmp_ready := credits_next >= 4;
  else
    cmp_ready := credits_next >= 2;
  end;
  credits := credits_next;
end;
end;


-- PROPERTIES

invariant "credits match free hazard entries"
  credits + held_entries() = ENTRIES;

liveness "every entry can retire" held_entries() = 0;
