=============================
p2l_engine specification
=============================

The P2L engine keeps the reverse map of a zoned-namespace SSD controller. It
journals every write completion into the summary segment of its zone, streams
full segments to flash, and during garbage collection sorts each victim segment
by LBA, checks every record against the forward map and the writes still in
flight, and hands the records that are still live to the relocation engine. One
engine serves all 16 flash channels.

The block is one flat module, ``p2l_engine``, on ASAP7 at 1.0 GHz, with 11 SRAM
macros. Its measured size is given under Floorplan. The ports, bit maps and
registers are specified in ``interface.rst`` and the rules for the system
around it in ``integration.rst``.

Records
=======

A record is 64 bits. Its physical page is not stored, because it is implied by
the record's slot in its segment.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Content
   * - LBA
     - [39:0]
     - logical block address
   * - sequence
     - [55:40]
     - write sequence, 16 bits, compared in serial-number arithmetic
   * - CRC
     - [63:56]
     - CRC-8 of record[55:0]

The CRC uses the polynomial 0x07 (x^8 + x^2 + x + 1) with initial value 0, no
reflection and no final inversion. It is computed over record[55:0] taken from
bit 55 down to bit 0. The function ``p2l_pkg::crc8`` is the reference. It
writes each CRC bit as the parity of a fixed mask of data bits, which is the
same function as the serial division, so synthesis builds balanced XOR trees
instead of a chain (run R3 failed on the chain in the sorter).

A physical page number (PPA) is 32 bits, {segment number[24:0], slot[6:0]}. A
segment holds 128 records.

Inside the sorter and the merge tree a record is carried as a run-buffer word,
in which the CRC field is replaced by the CRC result and the slot, because the
slot is the only trace of the page once the records are sorted.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Content
   * - LBA
     - [39:0]
     - as in the record
   * - sequence
     - [55:40]
     - as in the record
   * - slot
     - [62:56]
     - slot of the record in its victim segment
   * - crc_good
     - [63]
     - 1 when the CRC matched at the victim port

The sort key is {LBA, slot}, 47 bits, ascending. Two records of one segment
never have equal keys, because their slots differ.

Sequence order
--------------

Sequence a is newer than sequence b when ((a - b) mod 2^16) lies in
[1, 32767]. Equal sequences are neither newer nor older. The function
``p2l_pkg::seq_newer`` is the reference.

Validity rule
-------------

A victim record (LBA X, sequence S, page {segment number, slot}) is relocated
when all of these hold:

* its CRC matched at the victim port,
* the map cache answered with the mapped flag set and a PPA equal to
  {segment number, slot},
* no hazard entry holds LBA X with a sequence newer than S.

Otherwise the record is stale. It is counted as a map miss when the page check
fails, and as a hazard hit when only the hazard check fails. A record with a bad
CRC is never looked up and is counted as a CRC error.

An entry with an equal or older sequence does not block the record. Such an
entry is either a relocation copy of this same record or an older write, and
neither can make the record stale. If it blocked, a copy whose conditional map
update is later refused would leave no live copy of the LBA.

Units
=====

Every unit runs on ``core_clk`` except the APB half of the register slice. All
flops use the synchronized reset synchronously, or have no reset when a valid
bit qualifies their contents. Every output port, readies and valids included,
comes straight from a flop, and every data and valid input goes straight into
one. The exceptions are inputs that steer an output register in the cycle they
arrive. ``fb_seg_ready``, ``mc_req_ready`` and ``rl_ready`` advance their
port's output register, and the APB address and select choose the read data
loaded into ``apb_prdata``, because a transfer without wait states leaves no
cycle to register them first. Their paths are inside the port budgets.

In the pipelines below, cycle T is the cycle of the port handshake and later
cycles are counted from it.

Journal append (``p2l_append``)
-------------------------------

The append unit sits at the west edge. It takes one 128-bit beat of two
completions a cycle on ``fb_cmp``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - T
     - handshake, beat captured in the port flops
   * - T+1
     - lanes decoded, CRC generated, beat written to the skid buffer or
       straight to the stage register
   * - T+2
     - ``fill_valid`` to the hazard table for every valid lane, beat offered to
       the staging store
   * - T+3
     - the new hazard entries are visible to the validity check

A beat with no valid lane is accepted and goes no further than T+1.

``fb_cmp_ready`` comes from a flop and never depends on the beat on the port.
It is high when all of these hold: ``CTRL.APPEND_EN`` is set, the stage register
and the two-beat skid buffer can take every beat that may still arrive, and at
least two hazard credits are left for the next beat. Because ready is decided a
cycle ahead, a beat that may be accepted in the current cycle is charged two
credits and one skid place before the next ready is granted.

The unit counts hazard credits itself. There are 32, one per hazard entry. A
credit is taken for every valid lane when the beat is decoded (T+1) and is
returned by the hazard table's retirement pulse in the cycle the pulse arrives,
so ready never waits on a late count from the east side of the block.

Staging store (``p2l_staging``)
-------------------------------

Eight banks of ``fakeram_256x64`` hold exactly one 128-record segment for each
of the 16 open zones (16 x 128 = 8 x 256). Slot s of zone z lives in bank
(s[2:0] + z[2:0]) mod 8 at word {z[3:0], s[6:3]}.

* Two consecutive slots of one zone are always in different banks, so a beat
  of two records for one zone writes both in one cycle.
* Zones kept 8 slots apart (see Append rate below) write the same slot[2:0] and
  so land in different banks for adjacent zones.
* The drain reads slots 2k and 2k+1 of one zone in one cycle from two
  different banks.

Slot assignment counts. Each zone has a fill counter, and a record takes the
zone's next slot. A record is the last of its segment when its lane has the
close bit set or it takes slot 127. The zone's next record then starts slot 0 of
a new segment.

Records wait in an 8-entry queue, from which the two oldest not yet written
move into a two-place write window.
Each bank takes one access a cycle. Arbitration is fixed:

* A drain read wins over a write to the same bank.
* The older record wins over the younger one.
* The younger record may pass a waiting older record of another zone, never one
  of its own zone, so records of one zone are written in order.
* A record can be written only when its slot is free. A slot is free again once
  the drain has read it.

The last rule matters when a zone wraps inside one beat. Lane 0 completes the
segment and lane 1 waits for slot 0 of the next segment to be drained, while
records of other zones go ahead. The append pipeline never drops or overwrites
a record.

A zone whose segment is complete joins a 16-entry FIFO of zone numbers, and
segments are drained in the order they completed. ``CTRL.DRAIN_EN`` low stops a
new segment from starting, and a segment already started is finished. A drain
is one header beat and ceil(count/2) data beats. The read pipeline is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - D
     - beat issued (header, or the next two slots)
   * - D+1
     - bank requests registered
   * - D+2
     - bank input flops, macro access
   * - D+3
     - read data, beat written to the 8-entry output FIFO
   * - D+4
     - port flops loaded
   * - D+5
     - ``fb_seg_valid`` high

A beat is issued only when a place is reserved for it in the output FIFO or the
port flops, so the FIFO never overflows and one beat leaves a cycle while
``fb_seg_ready`` is high. A full segment takes 65 beats.

Sorter (``p2l_sorter``)
-----------------------

The sorter takes victim segments from ``fb_vic`` at the west edge and writes
them as sorted runs into two run buffers, ``fakeregfile_128x64``, used in
turn.

* Port flops, then a 4-beat FIFO. ``fb_vic_ready`` comes from a flop.
* Framing. While a header is expected, a beat without ``fb_vic_head`` is
  dropped and counted, and so is a header whose count is 0 or above 128.
  ``CTRL.GC_EN`` low holds a good header at the FIFO head. While data beats are
  expected, the head flag is ignored.
* Unpack to one record a cycle, then a CRC stage that checks the record and
  forms its run-buffer word.
* Gather into groups of ``SORT_LANES`` records by slot. A short last group is
  padded with words of LBA all ones, which sort last and are not written.
* A pipelined Batcher odd-even merge network with one comparator layer a
  stage. At 8 lanes it has 6 layers.
* The writer puts each sorted group into the filling buffer, one word a cycle
  in address order. Run r takes words [SORT_LANES x r, SORT_LANES x (r+1)).

A segment opens the buffer not used by the previous one once the merge tree
allows it (``run_open``: the segment four back, the last one in the same
buffer and phase, is read, and two
places of the tree's segment queue are free). Each group of ``SORT_LANES``
words, a run, goes into a place of eight words of the buffer: the lowest place
that holds no unread run. The sorter marks a place taken when it starts a run
in it, and the tree frees it (``run_read``) with the read of the run's last
word, so a new run may be written as soon as any run of the segment two back
has been read, whatever the order in which the tree reads them.
``run_written`` tells the tree how far each buffer is written, in run order,
and ``run_place`` gives the place of the run being written.

``SORT_LANES`` is a parameter, a power of two from 4 to 16, and is 8. Run R1
synthesized the block at 4, 8 and 16 lanes, and 8 lanes gave the fewest cells
(``runs/r01_synthesis_lanes.rst``). Throughput does not depend on it.

Merge tree (``p2l_merge``)
--------------------------

The merge tree has 128 / ``SORT_LANES`` ways, 16 at 8 lanes. It sits in the east
third between the two run buffers and reads them in place, so no run is copied
into flops.

* Leaf j serves run j of every segment, in segment order, and skips a segment
  that has no run j. It has two lanes, one a run buffer, each with a queue of
  four words (``QUEUE_DEPTH``). Lane b reads run j of the segment in buffer b
  word by word, from the run's place, and then waits for the segment two ahead
  in the same buffer. The next segment's lane so fills while the current one
  drains from the other buffer, and no run is copied whole into flops.
* A lane reads a word while its queue has a free place, counting the reads in
  flight. In the segment opened last in a buffer it reads word i of the run
  only in the cycle after ``run_written`` shows the word and its place is kept;
  the segment before it in the buffer is whole.
* The tree keeps, for each buffer and phase (segment n is in buffer n mod 2
  with phase n / 2 mod 2), the segment's record count, whether it is still
  being read, and the place of each of its runs. A segment's state is freed
  when every lane has read its run.
* Each buffer's read port takes one read a cycle, for the lane with the fewest
  words (stored and in flight), then for the highest leaf, whose run is
  written last. The request, the choice and the address are combinational in
  one cycle, and the word is in the lane at the end of the next. A queue entry
  freed by a word taken in cycle t is read again in t+1 and its word can be
  taken in t+3: four entries keep one word a cycle flowing from one lane with
  one read of its run lost to other lanes.
* A leaf sends from the lane of its current segment (a 2-bit segment tag) until
  the word flagged last of its run is taken. At most three segments are open
  between the sorter and the root, so the tag is unambiguous.
* Two-way merge nodes in heap order pass the smaller key into a two-word queue,
  one level a cycle. Every token carries a last-of-run flag and its segment's
  last run index. A node that has passed the last token of one side takes only
  the other side until its last token. No word passes its segment's end, and
  the next segment's words wait behind it without a bubble, so the tail of one
  segment can be in the upper levels while the heads of the next ones are at
  the leaves.
* The root emits one run-buffer word a cycle with the segment's parity (buffer
  index), segment number, record count and first and last flags. It sends a
  segment's first word no earlier than the segment's record count plus 6
  cycles (``START_MARGIN``) after the tree sees its ``run_start``: 134 cycles
  for a full segment, which makes the start-up delay 137 cycles for every full
  segment (Steady state), and 7 for a segment of one record.

Because the buffers have separate read and write ports, the tree reads a run
while the rest of the segment is still being written, and the sorter writes a
run while other runs of the segment two back are still being read. The timing
is derived under Steady state.

Release 1.0 copied every run into 10-word leaf queues, about 11,200 of the
tree's 14,684 flops. Release 1.1 reads the run buffers in place, with two
lanes of four words a leaf.

Validity check (``p2l_validity``)
---------------------------------

The validity check issues one forward-map lookup a cycle and judges each
record on its response. It is placed at the east edge, beside the map-cache
ports.

* A free list of 64 tags (a FIFO of tag numbers) and an outstanding-tag vector.
* A tracking RAM, ``fakeregfile_64x64``, holds each lookup's context
  {parity, slot, sequence, LBA} at its tag.
* Two segment numbers, one for each parity, each with a count of lookups issued
  and not yet decided.

The first record of a segment waits until its parity has no lookup outstanding
and its segment end (marker or end entry) is queued, and then latches the
segment number.
Short segments and records that are never looked up would otherwise let a third
segment overwrite a number still in use. A record with a bad CRC is counted and
skipped without a lookup.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - I
     - tag taken, context written to the tracking RAM, request loaded into the
       ``mc_req`` port flops (or a one-entry skid while the port is held)
   * - I+1
     - ``mc_req_valid`` high
   * - R
     - ``mc_rsp`` handshake
   * - R+1
     - response in the port flops. A tag with no lookup in flight is dropped
       and counted. Otherwise the tracking RAM is read and the tag returns to
       the free list
   * - R+2
     - context out of the RAM, page check against {segment number, slot}
   * - R+3
     - hazard query on LBA and sequence against all 32 entries, decision
   * - R+4
     - entry into the output queue, or straight into the ``rl`` port register
   * - R+5
     - ``rl_valid`` high

The hazard query in R+3 sees every entry filled by a completion accepted in
cycle R or earlier. ``interface.rst`` promises one cycle less than this. It
also still sees an entry whose acknowledgment is accepted in R+1 or later (see
Hazard table).

A tag is in flight from its issue in cycle I, which can come before the
``mc_req`` handshake while the request port is held. It is freed in R+1 with
its outstanding bit, after the tracking RAM has been read, and can be issued
again from R+2.

``mc_rsp_ready`` comes from a flop and is driven by output credits. Every
accepted response holds a place in the output queue until it is dropped or
leaves on ``rl``, so the pipeline behind the response port never stalls. A
stale last record is not dropped in this sense. Its place passes to the marker
that replaces it and is freed when that marker leaves.

``mc_rsp_ready`` is also low in every cycle in which a word waits in the
output queue. The output unit tells in each cycle whether the queue will hold
a word in the next (``queue_waiting``), and that signal clears the ready
flop's input. A
waiting word delays every later entry by a cycle while responses keep
arriving, so without the hold a relocated record could miss the ``rl`` bound
of ``interface.rst``. With it, a relocated record whose response is accepted
in cycle T leaves on ``rl`` by T+5 whenever ``rl_ready`` is high from T on.
With ``rl_ready`` high in every cycle the queue never holds a word, so the rate
is unchanged. While ``rl`` is stalled, responses wait at the map cache once the
output queue holds a word.

Each parity keeps one end-pending bit, set in the cycle its segment's last
record is taken and cleared by whichever path queues the segment's end. In the
decision cycle (R+3) a record is the last of its segment when that bit was
already set at the start of the cycle and no other lookup of the parity is
undecided. Its output slot then carries the segment's end with the counts. A
live last record leaves as an entry with bit 88 set and the counts in its
reserved bits. A stale last record (map miss or hazard hit) gives its slot to a
standalone marker. Either way the segment costs no beat beyond its records.
The counts leave out the last record in R+3 and it is added in R+4, so the
hazard result drives no wide multiplexer.

Only when the last record is taken with no lookup of its parity undecided (a
segment without lookups, or a tail of bad-CRC records longer than the lookup
pipeline) is no lookup left to carry the end. A marker then waits for a cycle in
which the compare stage holds neither a relocation candidate nor another
segment's last record, and an output credit is free. A map miss leaves such a
cycle, and so does any cycle without a response in the compare stage. The
marker waits up to 24 cycles (``MARKER_PATIENCE``) for one. Only then does it
hold back one output credit and force one gap in ``mc_rsp_ready``, and none is
forced while a gap is already on its way. A forced gap holds back every later
response of the map cache's in-order pipeline, and at a map latency of 60 it
costs a cycle of that segment. At L = 60 this needs a segment of about 39
records or fewer that has no lookups at all.

Hazard table (``p2l_hazard``)
-----------------------------

The hazard table holds 32 entries of {valid, LBA, sequence}, one for each
completion accepted on ``fb_cmp`` whose map update has not been acknowledged.

* Fills. Up to two a cycle from the append unit, in T+2. Lane 0 takes the
  lowest free entry and lane 1 the highest (the lowest when lane 0 is empty),
  and the append credits guarantee that both exist. An entry marked for
  clearing is not free until the cycle after it is cleared.
* Retirement. One a cycle. The acknowledgment accepted in cycle K is
  registered at the east edge (K+1) and matched on LBA and sequence against the
  entries in K+1. The retirement pulse, which is the credit back to the append
  unit, leaves in K+1, so ``fb_cmp_ready`` can be high on it in K+2. The
  lowest-index matching entry is marked and cleared at the end of K+2, so a
  response accepted in K-1 (queried in K+2) still sees it. A marked entry is
  not matched again, so two acknowledgments of one LBA and sequence in
  consecutive cycles retire two entries. An acknowledgment that matches no
  entry is counted.
* Query. The validity check's LBA and sequence are compared against every
  entry in one cycle, and the hit is registered by the validity check.

The entries are flops behind clock gates, because the query must see all 32 in
one cycle.

Output (``p2l_output``)
-----------------------

A queue of 7 entries and the ``rl`` port register, in the north-east corner.
Stale records never enter it. Relocation entries and end-of-segment markers
leave in the order the validity check queued them. The read pointer wraps at
6, and the read of the unused eighth pointer code is defined (0), so the
equivalence check can leave every unknown of the RTL free.

APB register slice (``p2l_apb``)
--------------------------------

The slice is split at the clock boundary.

* The APB half (``p2l_apb_registers``, on ``apb_clk``) decodes the bus, holds
  CTRL and ERR, and keeps a shadow copy of the counters. It has no wait states.
* The core half (``p2l_apb_counters``, on ``core_clk``) registers the event
  pulses of every unit, keeps ten 32-bit counters, takes snapshots of them and
  holds the core's copy of CTRL, which gates the units.

Two request and acknowledge toggle handshakes cross the boundary through
two-flop synchronizers (``p2l_sync``). A reset of either domain clears both
ends of both handshakes. The data of each crossing is held stable from the
request toggle until the acknowledgment returns, through a reset of either
domain as well, because no reset touches it. The core's snapshot register
(``held``, 320 flops) changes only when the core loads it at its acknowledge
toggle, and the APB half's ``control_data`` only with its request toggle.

* Snapshot. The core loads its snapshot register from the counters when a new
  request arrives and acknowledges it. The APB half copies the snapshot into
  the shadow when the acknowledgment returns and requests the next one at
  once, so the shadow copy is refreshed continuously. After every clear of the
  handshake the first round only requests, because the snapshot register may
  still hold counts from before the clear. Every copy into the shadow is thus
  of a snapshot loaded after its own request.
* Control. The APB half resends CTRL whenever the crossing is idle, so the core
  ends with the register's value after a write or a reset of either domain.

ERR bits are set by the APB half when a snapshot update changes the matching
counter. The APB half also keeps a flag that a clear of the handshake without an
APB reset (a core reset seen there) sets and the next copy clears. At that copy
the bit of every error counter whose shadow is not zero sets as well, because
the core reset cleared the counter, even when the events counted since bring it
back to the shadow's value.

The read data is selected from the live address and loaded into the
``prdata`` register at the end of the setup cycle. ``apb_pslverr`` is decoded
from the live address, ``apb_pwrite``, select, enable and ``apb_pready`` in the
access cycle. ID's low byte is 0x04, revision C0 (``interface.rst``,
Revisions).

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Wrapper
     - Contents
   * - ``p2l_sram_256x64``
     - ``fakeram_256x64``, one port, read data registered in the macro; its
       clock gated by ``chip_enable``
   * - ``p2l_sram_128x64_2p``
     - ``fakeregfile_128x64``, one write and one read port, mask tied to all
       ones; ``wclk`` gated by ``write_enable`` and ``rclk`` by
       ``read_enable``
   * - ``p2l_sram_64x64_2p``
     - ``fakeregfile_64x64``, as above with 6-bit addresses
   * - ``p2l_clock_gate``
     - ``ICGx2_ASAP7_75t_R``, test enable on ``scan_en``
   * - ``p2l_macro_clock_gate``
     - ``ICGx6p67DC_ASAP7_75t_R`` for one macro clock pin, test enable on
       ``scan_en``; the layout takes its LVT twin
   * - ``p2l_sync``
     - two flops with a synchronous clear
   * - ``p2l_reset_sync``
     - three flops, active-low pin to active-high reset, assertion and release
       both sampled

No word of a two-port RAM is read in the cycle it is written. Each macro
clock pin has a gate of its own, enabled by that cycle's access, since the
macros' Liberty charges clock-pin energy on every edge, enabled or not (see
Power). A macro clock pin with its wire is about 30 fF, at which ICGx2 takes
134 ps at TT against the 60 ps clock-pin limit; ICGx6p67DC takes 43 ps in RVT
and less in LVT. The macro models act only when enabled and hold their read
data otherwise, so gating changes no function. The library has
no asynchronous flops, so the reset synchronizer samples assertion as well as
release. ICGx1 is not used, because with a gated group of 20 fF its output slew
breaks the 60 ps clock-pin limit.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 18 30

   * - Instance
     - Macro
     - Size (um)
     - Ports
     - Use
   * - ``u_staging/u_bank0`` to ``u_bank7``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1 read or write
     - staging store, one segment per zone
   * - ``u_sorter/u_run0``, ``u_run1``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1 write, 1 read
     - run buffers, ping-pong
   * - ``u_validity/u_tracking``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 write, 1 read
     - lookup context by tag

The instance paths are those under the top level. Each macro is reached only
through its wrapper, whose own instance is ``u_macro``. Every signal pin of the
three macros is on M4 at the west side, and their supply pins are on M4.

The macros have only a typical timing view. Their timing is derated by 10%
instead of 5%, and every figure that rests on them is an estimate.

Ordering
========

The engine guarantees one ordering point. A completion accepted on ``fb_cmp``
in cycle T blocks every victim record of the same LBA and an older sequence
whose lookup response is accepted from cycle T+1 up to the cycle before the
completion's acknowledgment is accepted. For responses accepted outside that
window the outcome is free.

Together with the rules of ``integration.rst`` this means that a record is
relocated only if the map returned its own page and no newer write to its LBA
was still unacknowledged when the response arrived. The protocol models
(``model/protocol.m`` and ``model/validity.m``) check this. What they leave out
is listed in ``model/README.rst``.

Throughput
==========

The steady state is one record a cycle on both paths, so one 128-record segment
every 128 cycles. The testbench's ``workload`` run measures it as the figures
``gc_cycles_per_segment`` and ``append_cycles_per_segment``, each with a goal of
at most 128.

Lookups
-------

Let L be the map latency, from the ``mc_req`` handshake to the response. A tag
is taken in cycle I, the request handshake is in I+1, the response is accepted
in I+1+L and the tag is free again from I+L+3. Each tag therefore serves one
lookup every L+3 cycles, and 64 tags sustain 64 / (L + 3) records a cycle.

This reaches one record a cycle at L = 61. We set the bound at L <= 60, one
cycle inside.

The ``rl`` port takes one word a cycle. A segment sends one entry for each
live record, and its end rides on the last entry or takes the slot of a stale
last record, so a segment needs at most as many beats as it has records,
whatever the share of live records.

Steady state
------------

Let W be the cycle in which the sorter writes word 0 of a segment, with
``run_start`` high. At full rate it writes one word a cycle, so word 120, the
head of run 15, is written in W+120, and the tree could send the segment's
first word from W+127 at the earliest (tree input register, read, lane, four
node levels, output queue). A segment whose smallest keys lie in the runs
written last must wait for them, and at that moment the read port still fills
the lanes of those runs while another leaf may send a whole run at one word a
cycle. A start that follows the segment's own keys therefore moves from segment
to segment, and each move costs a cycle that is never made up, since the tree
sends one word a cycle at most.

The root therefore holds each full segment's first word until 134 cycles
after the tree's input register sees ``run_start`` (W+1), so that the first
word leaves the output queue in W+137 for every segment. By then every run of
the segment is written and most of its lane reads are made. A shorter segment
is held for its record count plus 6 cycles, the same margin after its last
word is written.

The sorter starts the segment after next in the same buffer in W+256. It needs
a free place for each run, and a place is free once the run in it, of the
segment two back, has been read; the run read last is the one whose keys are
largest, whichever place it has. The sorter is therefore not held while any
place is read, and no order of keys holds it for long. Before the places were
given out freely, the run written first had to be read before it could be
written again, and keys in reverse order (run 0 read last) allowed no delay
above 130, while a run of the smallest keys written last needed at least 134.

The start-up delay is counted from the cycle in which the sorter raises
``run_start`` to the cycle in which the first word is at the tree's output.
``make merge-test`` drives the sorter and the tree from reset through 2,000
full segments a key pattern, with full-rate input and the output always ready,
and checks the order, 128 cycles a segment and the start-up delay from segment
8 on (run R16, seeds 1 to 5). The figures below hold under those conditions
only; the first segments start sooner, before the pipeline is full:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Keys
     - Start-up delay (cycles)
     - Segments over 128 cycles
   * - in order, reversed, all equal
     - 137, constant
     - none
   * - random
     - 137, constant
     - none
   * - one run holding the 8 smallest keys
     - 137, constant
     - none
   * - a different pattern in every segment
     - 137, constant
     - none

Three more runs of the same test check every word against the reference
model as well, with no bound on rate or delay: one with 30% output
back-pressure, one with short segments (record counts 1 to 128, among them 1,
2, 7, 8, 9, 121, 127 and every 8m+1, and records of LBA all ones alone, in a
padded last group and several in one segment), and one with the same segments
under 30% back-pressure and 48 core resets at six kinds of point (victim
segment partly taken, between segments, output mid-segment, word held by
back-pressure, shortly after the previous reset, and an abandoned segment's
beats still sent). After a reset the test drops what was in flight and expects
every segment sent afterwards whole and sorted. A real record of LBA all ones
sorts ahead of the pad words of its group, because a pad takes a lane above
every record of the group in the slot field of the key. The unit test leaves
some things to the testbench: across resets the victim, CRC-error and
bad-frame counts are checked exactly only after the last reset (before it,
only that nothing was counted twice), the bench drives the units' reset
directly (no reset synchronizer, no reset shorter than 3 cycles, no
``CTRL.GC_EN`` low), and short segments have no delay bound, only a hang
check of 4,000 cycles. The lane depth, the free places and the hold were chosen by this test
(``runs/r16_merge_tree_places.rst``): with lanes of three words, or with the
hold at 131 cycles, some segments still took 129 to 131 cycles.

The ``workload`` run measures GC throughput after a warm-up of 1,000
segments: 16 segments of a mixed stream (about 80% live), and then 16 segments
in which every record is live, at L = 60 with append traffic running. The
figure ``gc_cycles_per_segment`` is the worse of the two. A design one cycle
slower a segment takes about 2,064 cycles for 16 segments and fails.

Acknowledgments
---------------

Let A be the acknowledgment latency, from the ``fb_cmp`` handshake in cycle T
to the acknowledgment of the beat's first record. The port takes one
acknowledgment a cycle, so the second record of a two-lane beat is acknowledged
in T+A+1. Its retirement pulse reaches the append unit in T+A+2, and
``fb_cmp_ready`` can be high on it in T+A+3. A beat therefore holds its two
credits for A + 3 cycles, and 32 credits sustain 32 / (A + 3) records a cycle.

This reaches one record a cycle at A = 29. We set the bound at A <= 28, one
cycle inside. Beyond A = 29 each added cycle of the return path costs 4 cycles
a segment.

The ``dr9_slow`` run checks both formulas at L = 124 and A = 60, where the
derived rates are below one. It measured 254 cycles a segment for lookups,
which is 128 x 127 / 64, and 252 for appends, which is 128 x 63 / 32.

Append rate and the zone stagger
--------------------------------

When the 16 zones are written in step, two a beat round robin, every segment
completes within one round of the others. The drains then run one after another
at 65 cycles each, and a zone cannot take its next record until the drain has
read its slot 0. The port is in order, so the writer waits on the zone drained
last. Worked cycle by cycle, this gives about 187 cycles a segment.

With zone z kept about 8 x z slots ahead of zone 0, the 16 zones span one
segment. At one record a cycle each zone gains one slot every 16 cycles, so a
zone reaches the end of its segment every 8 x 16 = 128 cycles. Each drain takes
65 of those cycles, and the zone it frees is not written into its new segment's
early slots again for about 2,000 cycles. All zones also share slot[2:0], so
the two zones of a beat are in different banks. The stagger gives one segment
every 128 cycles.

Clocks and timing
=================

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Source
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - south edge
   * - ``apb_clk``
     - 5.0 ns
     - 10 ns
     - north edge, centre

The clocks are asynchronous to each other. Uncertainty is 30 ps for setup and
8 ps for hold in both modes. Derates are 5% on cells and nets, early and late,
and 10% on the macros. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF.

Every path between the clocks ends in a two-flop synchronizer or in data held
stable by a handshake. These paths and the two asynchronous reset inputs are
bounded by ``set_max_delay`` of 1.0 ns without clock latency, and their hold
checks are false paths. In ``shift`` the reset pins instead take the shift
budget below, with hold still false, because they stay inactive through a scan
load. Scan paths between the clocks pass a lockup latch, which meets hold by
structure.

SLVT cells may make up at most 32% of the cells. SLVT flops and clock gates are
never used (see Late kit update).

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 44

   * - Interface
     - Edge
     - Outside the block
     - Inside the block
   * - ``fb_``
     - west
     - 450 ps
     - 550 ps
   * - ``mc_``
     - east
     - 650 ps
     - 350 ps
   * - ``rl_``
     - north, east half
     - 500 ps
     - 500 ps
   * - ``apb_``
     - north, centre
     - 2.0 ns
     - 3.0 ns
   * - ``scan_`` and all ports in ``shift``
     - south
     - 30% of the period
     - 70% of the period

Minimum delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 5 fF.

The map-cache budget is the tightest. Of the 350 ps, setup uncertainty takes
30 ps and the 5% derate about 16 ps more, which leaves about 300 ps for a flop's
clock-to-output or setup and the wire between the flop and the pin. Every
``mc_`` port flop is therefore placed against the east edge, and the logic that
uses them (response check, tracking RAM, hazard match, request issue) sits
beside them. The same holds at both ends of the lookup, and because the budget
includes clock latency, sign-off also checks the skew at the port registers.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each goes through ``p2l_reset_sync`` in its own domain, and every flop of that
domain uses the result synchronously. Each synchronized reset also passes
through a ``p2l_sync`` into the other domain, where it clears that domain's end
of both handshakes. While a domain is in reset, or its synchronizer has not yet
released it, none of its ports accept a transfer.

Core reset alone
----------------

* Every core unit returns to its reset state. The append skid buffer, the
  staging queue and every open zone's records are lost, every zone restarts at
  slot 0, the drain FIFO empties, the hazard table empties and its 32 credits
  return.
* A segment in flight on ``fb_seg`` is abandoned, and the next beat sent is a
  header. The victim framing returns to expecting a header, so the rest of an
  abandoned victim segment is dropped and counted as bad frames.
* The run buffers are released, the merge tree empties, all 64 tags return to
  the free list and the outstanding-tag vector clears. A late response to a
  lookup from before the reset is dropped and counted.
* Entries and markers not yet sent on ``rl`` are lost.
* The counters clear, and the snapshot register keeps its counts until the
  core next loads it. The core's copy of CTRL returns to all enabled until the
  control crossing delivers the APB register again, at most 4 ``apb_clk`` plus
  4 ``core_clk`` periods after the reset synchronizer releases the domain that
  was reset.
* In the APB domain the registers and the shadow counters keep their values.
  The APB end of both handshakes is cleared while the core reset is seen
  there, and the snapshot and control crossings restart from it. The first
  copy into the shadow after the reset holds the cleared counters and any
  events counted since, so ERR bits whose counters were not zero set.

APB reset alone
---------------

* CTRL returns to 0x00000007, ERR to 0 and the shadow counters to 0.
  ``apb_pready`` is low until the reset is released.
* The core keeps working and counting. The core end of both handshakes is
  cleared while the APB reset is seen in the core domain. After the reset the
  control crossing resends CTRL, so the core takes the reset value (all
  enabled) as well, at most 4 ``apb_clk`` plus 4 ``core_clk`` periods after the
  reset synchronizer releases the domain that was reset.
* The counters read 0 until the first snapshot requested after the reset
  arrives. That snapshot holds the current counts, so ERR bits whose counters
  are not zero set again.

Minimum reset length
--------------------

A reset must last long enough for its own domain to see one clean cycle of it,
and for the copy synchronized into the other domain to do the same, so that the
far end of every handshake is cleared before either side restarts. No flop is
asynchronous, so each sampling stage loses up to one period of its clock to
metastability at each edge of the pulse.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Path
     - Synchronizers
     - Pulse needed at the pin
   * - ``core_rst_n`` to the core
     - 3 ``core_clk`` flops
     - 2 ``core_clk`` periods
   * - ``core_rst_n`` to the APB end
     - 3 ``core_clk`` flops, then 2 ``apb_clk`` flops
     - 2 ``apb_clk`` plus 1 ``core_clk`` period
   * - ``apb_rst_n`` to the APB domain
     - 3 ``apb_clk`` flops
     - 2 ``apb_clk`` periods
   * - ``apb_rst_n`` to the core end
     - 3 ``apb_clk`` flops, then 2 ``core_clk`` flops
     - 2 ``core_clk`` plus 1 ``apb_clk`` period

We apply one rule to both pins, with margin, so that it does not depend on which
clock is slower: each reset is held low for at least 4 ``apb_clk`` periods and at
least 4 ``core_clk`` periods. At the nominal clocks that is 20 ns, and at the
shift clocks 40 ns. A pin held for 4 periods of its own clock gives at least 3
cycles of synchronized reset. The resets may overlap.

Release is staggered by the synchronizers. The other domain's end of the
handshakes stays cleared for 2 or 3 of its cycles after the reset domain
restarts, so no crossing starts until both ends are out of reset.

Design for test
===============

The block has full scan in 8 chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, with
``scan_en`` common to all. The scan ports are in the RTL from the start, with
``scan_out`` tied low until stitching.

* Every flop is replaced by a scan flop (the SDFH family) of the same drive
  and flavour after the floorplan, by script.
* The chains are first stitched by location after the first global placement.
  The flops are cut into eight strips of equal count from west to east, one
  chain a strip, so the chains are balanced to within one flop. Each chain
  runs up the west half of its strip and down the east half, so both ends lie
  near the scan pins on the south edge. This order serves placement only.
* From release 1.4 the clock tree step orders the chains again once the tree
  stands, before timing repair (``flow/scan_reorder.tcl``). A walk of each
  clock's tree from its root lists the flops: all flops under one clock gate
  form one group, and so do the flops of each buffer of the free-running tree
  whose children are all leaves; each group is one open path through its flops
  (nearest neighbour, then 2-opt in windows of 40), and the groups follow in the
  order that a path through their centres takes. The list is cut into eight
  chains of equal length (within one flop), and each chain is joined to the
  south-edge scan pins nearest its ends. Neighbours on a chain then share a
  leaf or at least a clock gate, so their clock skew is small and the scan-in
  paths need few hold buffers. Scan order does not change function; the
  equivalence check and the scan shift simulation run on the reordered
  netlists.
* Every chain starts and ends on ``core_clk``, which times the scan ports. The
  ``apb_clk`` flops of a strip sit together in the middle of its chain, between
  two lockup latches (``DLLx1_ASAP7_75t_R``), each clocked by the clock of the
  flop before it. After the reorder of release 1.4 all ``apb_clk`` flops form
  one group in the middle of the chain nearest them, between two such latches
  (2 lockup latches in the block, against 4 at placement).
* No chain ends on the first stage of a synchronizer, whose output would then
  leave the block. The nearest earlier flop of the same clock takes the last
  place instead.
* The last flop of each chain drives its ``scan_out`` pin through a
  ``BUFx2_ASAP7_75t_R``.
* Every clock gate takes ``scan_en`` on its test enable, so gated registers
  shift.
* Capture is timed with the ``func`` constraints. Shift is timed in the
  ``shift`` mode, with both clocks at 10 ns.
* ``scan_en`` gets its own buffer tree.

In release 1.2 (R25) the chains hold 26,383 scan flops, the 146 spare flops
among them (see Spare cells), in eight chains of 3,297 or 3,298. The routed
run of release 1.0 (R5) stitched 29,120 scan flops into eight chains of 3,640. Only
two strips hold ``apb_clk`` flops, so the block has 4 lockup latches. One load
takes 3,640 shift cycles, 36.4 us at the shift clock. A scan shift simulation
passes a pattern through every chain.

Floorplan
=========

Size
----

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Stage
     - Cells
     - Run
   * - Synthesis, ``SORT_LANES`` = 8
     - 79,629, of them 29,091 registers and 11 macros
     - R1
   * - Synthesis, release 1.0
     - 80,485, of them 29,347 registers (14,684 in the merge tree)
     - R8
   * - Routed, release 1.0, hold margin 5 ps
     - 99,705
     - R8
   * - Synthesis, first tree of release 1.1 (one queue a leaf)
     - 68,320, of them 21,704 registers (7,041 in the merge tree)
     - R11
   * - Synthesis, release 1.1 (two lanes a leaf)
     - 74,645, of them 26,237 registers (11,517 in the merge tree)
     - R16
   * - Routed, release 1.1, with the hold closure round
     - 94,405 (the cell check's count of the routed DEF), 94,627 placed
       cells at sign-off
     - R17, R19
   * - Routed, release 1.4, chains in the order of the clock tree, hold
       margin 10 ps
     - 92,705 placed cells at sign-off, 5,352 of them hold buffers
     - R41

The plan estimated about 50,000 cells and 14,000 flops. Release 1.0 spent
about 11,200 flops on copies of the runs in the merge tree's leaf queues
(see Merge tree), and release 1.1 reads the run buffers in place. The cell
counts at 4 and 16 lanes are in ``runs/r01_synthesis_lanes.rst``. The
specification's planned size is now the synthesis of release 1.1, about
74,600 cells. Its two lanes a leaf hold 8,320 flops, still no whole run. The locked ``cells`` figure stays at 80,000, the first synthesis
at 8 lanes, and sign-off holds the synthesized netlist to 1.5 times it in logic
cells, buffers and ties aside. Placed and routed cells are not bounded by it.

Outline
-------

The outline is derived once for each release, from the measured area of its
synthesized netlist, and then fixed (``core_width`` and ``core_height`` in
``flow/settings.tcl``). A netlist change within a release, and the late kit
update's ECO, therefore move neither pins nor macros.

* At 52% starting utilization the core takes the area of the standard cells,
  of the scan flops that replace the plain flops and of the 11 macros, divided
  by 0.52. The floorplan stage measures them on the netlist of release 1.1
  (run R16, the tree with two lanes a leaf) as 11,490.0, 1,912.7 and
  6,413.8 um2, so the core is C = 38,108.7 um2.
* The die adds a margin of 2.16 um (8 rows) on every side and is 1.6:1, width
  to height. With core area C, margin m and aspect a the core height h solves
  a h^2 + 2m(a - 1) h - C = 0, which gives 153.52 um, rounded down to 568 rows
  of 0.27 um (153.360 um). The core width is C / h rounded up to the site of
  0.054 um, 4,602 sites (248.508 um).

The die of release 1.1 is therefore 252.828 x 157.680 um, 39,865.9 um2
(1.603:1), and the locked goal is at most 42,400 um2. A first outline of
240.948 x 150.120 um, derived from the netlist of R11 (the tree with one queue
a leaf), was given up with that tree before the release was laid out: the
netlist of R16 filled it to 57.9% at the floorplan. Release 1.0 had
260.442 x 162.540 um (42,332.2 um2) from R7's netlist. The floorplan check
compares the outline with these figures and measures utilization against the
52% start. The floorplan, pins, macros and power grid follow from the same
scripts and edges as in release 1.0, since every position is computed from the
core's corners.

Placement
---------

.. code-block:: text

                      apb_ (centre)                  rl_ (east half)
    +-----------------------------------------------------------------+
    | [S0|S1] [S2|S3]       APB slice           output queue           |
  W |  append, zone state,   sorter network     [R0|R1] merge tree  mc |
  fb|  bank crossbar, drain  (SORT_LANES wide)  hazard table, tags,  E |
    |                                           tracking RAM (T)       |
    | [S4|S5] [S6|S7]                                                   |
    +-----------------------------------------------------------------+
                  core_clk, core_rst_n, scan_ (south)

* Macros are placed R0 or MY only, never rotated, in facing pairs that share one
  pin channel. Each input pin needs room for about five hold buffers in that
  channel.
* The staging banks sit in two rows of two pairs along the north and south
  edges of the west half, clear of the west edge. The west pins then span the
  whole edge, and the append, crossbar and drain logic lies between the rows
  next to the ``fb_`` port flops.
* The run buffers face each other across the merge tree in the east third.
* The tracking RAM and the hazard table sit between the tree and the east-edge
  port flops, so the response check, the 32-way match and the relocation output
  stay in the north-east quarter.
* The sorter network fills the centre, between the victim port and the run
  buffers.
* The APB half of the register slice and the core half with its snapshot
  registers sit together at the north centre, because the crossing paths are
  bounded at 1.0 ns.

The floorplan scripts find every macro and port by query and place them by
these rules.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - Group
     - Edge
     - Pins
     - Layers
   * - ``fb_cmp_``, ``fb_seg_``, ``fb_vic_``
     - west
     - 392
     - M4 and M6, spread over the whole edge
   * - ``mc_req_``, ``mc_rsp_``, ``mc_ack_``
     - east
     - 198
     - M4 and M6
   * - ``rl_``
     - north, east half
     - 130
     - M5 and M7
   * - ``apb_p*``, ``apb_clk``, ``apb_rst_n``
     - north, centre
     - 83
     - M5 and M7
   * - ``core_clk``, ``core_rst_n``, ``scan_``
     - south
     - 19
     - M5 and M7

The west edge has room to spare. Its 392 pins take about one pin every 0.4 um,
against track pitches of 0.048 um on M4 and 0.064 um on M6.

Clocking
--------

``core_clk`` enters at the south edge and drives one balanced tree for all core
flops, macros and clock gates. ``apb_clk`` enters at the north centre and drives
only the APB half of the slice, 374 flops in the routed run. Clock gates are
``ICGx2_ASAP7_75t_R`` or larger. The trees are built with a skew bound of 30 ps
and a slew bound of 60 ps on M4 to M7, because the port budgets include clock
latency and leave no room for skew spent on timing. The SRAM clock pins are
hung on the register tree: each macro clock gate is taken off the clock net
before the tree is built, then joined to the nearest leaf net and placed
beside its macro pin in place of the leaf buffer that drove the pin in release
1.2, and swapped for its LVT twin. A leaf that takes a gate is given at
least a BUFx6f, since a gate's clock pin with its wire to the macro loads the
leaf like several registers, and the stage stops on any clock-pin slew over
60 ps at TT. A tree of their own clocked the SRAMs far
ahead of the registers and cost hold buffers at every SRAM input; behind a
gate the tree builder would not balance them at all. From release 1.4 the
register leaves are built from BUFx3 and BUFx4f only: a free-running leaf
switches every cycle, and with larger leaves allowed the builder drove the
free-running registers with BUFx6f leaves of about 16 registers, which cost
about 1 mW of clock network power on the workload (7.54 mW in R35 against
6.57 mW in R41). ``make clock-pins``
reports each macro clock pin's arrival and slew against the registers, and
each gate's enable slack, one corner a session.

Power grid
==========

* M1 and M2 rails along the standard-cell rows.
* M5, M6 and M7 straps over the core, M7 over the macros as well.
* Every macro's M4 supply bars are strapped by M5 and M6 straps of their own,
  which connect to the core grid's M7.
* An M8 and M9 mesh, with the block's supply pins on M9.

Signal routing uses M2 to M7, M1 holds only cell pins, and M8 and M9 carry only
power. Static IR drop is
at most 3% on each rail (VDD and VSS). The block is flat, so the whole 3% is its
own. For the IR analysis the macros are taken at 3 mW for each
``fakeram_256x64`` and 2 mW for each ``fakeregfile_128x64`` and
``fakeregfile_64x64``, 30 mW in all. The standard cells take their power from
the activity of the testbench's ``workload`` run.

Power
=====

Power is sign-off's, on the testbench's ``workload`` run at TT with extracted
parasitics: each instance's internal, switching and leakage power from its
Liberty, and for each macro the specification's 3 mW (``fakeram_256x64``) or
2 mW (``fakeregfile_128x64``, ``fakeregfile_64x64``) added by the sign-off
configuration, 30 mW in all. The macros have typical-only views, so their
figures are estimates.

``make power-breakdown`` (``flow/power_breakdown.py``) splits a sign-off run's
power by unit and by kind: the macro power added by the configuration; the
macros' own Liberty power; the clock network (tree buffers and clock gates);
sequential cells; combinational cells; and leakage. A cell without a unit in
its name takes the unit of most of its named neighbours. The script stops if
its sum misses the run's total by more than 0.5%.

Release 1.2, frozen design (R25, mW)::

    ==============  ======  ==============  ==============  ==============  ==============  ==============  ==============  =======
    Unit            Cells   macro added     macro Liberty   clock network   sequential      combinational   leakage         Total
    ==============  ======  ==============  ==============  ==============  ==============  ==============  ==============  =======
    u_staging       12938   24.00           21.64           0.00            2.10            1.09            1.04            49.86
    u_sorter        17584   4.00            10.94           0.00            3.27            1.02            0.27            19.50
    u_validity      4479    2.00            5.43            0.00            1.54            0.48            0.13            9.58
    u_merge         35637   0.00            0.00            0.00            3.57            2.08            0.03            5.68
    u_hazard        12314   0.00            0.00            0.00            0.37            1.33            0.01            1.70
    u_append        2686    0.00            0.00            0.00            0.51            0.19            0.00            0.69
    u_apb           3620    0.00            0.00            0.00            0.51            0.01            0.00            0.52
    u_output        2259    0.00            0.00            0.00            0.27            0.12            0.00            0.39
    u_core_reset    28      0.00            0.00            0.00            0.01            0.00            0.00            0.01
    u_apb_reset     6       0.00            0.00            0.00            0.00            0.00            0.00            0.00
    (clock tree)    2958    0.00            0.00            6.92            0.00            0.00            0.02            6.94
    (top)           40      0.00            0.00            0.00            0.00            0.00            0.00            0.00
    all             94549   30.00           38.01           6.92            12.13           6.32            1.49            94.87
    ==============  ======  ==============  ==============  ==============  ==============  ==============  ==============  =======

The macros' own 38.0 mW is almost all clock-pin energy: their Liberty charges
1.345 pJ on each edge of each of the 14 clock pins, enabled or not, and the
clocks run free. That is the largest load after the configuration's 30 mW.

.. include:: macro_gating_estimate.rst

Measured on the layout of release 1.3 (R29, frozen design), the macros' own
clock-pin power is 16.15 mW against 16.05 mW expected, and the whole block
draws 73.52 mW on the workload at TT (the ECO, R30: 73.95 mW), against 94.87
mW in release 1.2 (R25) and the 73.2 mW that the estimate predicts. The
0.3 mW gap is mostly the clock network, whose tree came out with more cells
(``runs/r28_release_1_3.rst``). The specification's power target for the
workload at TT is at most 80 mW.

Late kit update
===============

After the block is frozen, an ECO adapts the frozen database to the late kit
update. The update bans XOR2xp5, XNOR2xp5, every SLVT flop and ICGx1, and
raises wire capacitance by 12% on M1 to M4 and by 8% on M5 to M7. A script
writes the modified copy of the kit under ``build/`` at build time.

The frozen design is closed on the kit as installed. Since release 1.2:

* Synthesis and every repair step of the layout bar only the cells the design
  avoids for its own reasons: flops without a scan twin (``DFFHQx4``),
  negative-edge flops, flops with asynchronous set and reset, latches other
  than the lockup latch, and ICGx1, whose slew at a 20 fF gated group breaks
  the 60 ps clock-pin limit. The clock-gate wrapper instantiates ICGx2. The
  update's XOR2xp5, XNOR2xp5 and SLVT flops are used wherever the tools choose
  them; none is forced in.
* Legalization keeps three free sites on the right of every XOR2xp5 and
  XNOR2xp5 (placement padding, ``flow/settings.tcl``), so that XOR2x1 and
  XNOR2x1, three sites wider, fit where the small cells stand.
* The repair after the clock trees and after global routing keeps 50 ps of
  setup margin at SS and, from release 1.4, 10 ps of hold margin at FF
  (release 1.0 to 1.3: 5 ps).
* The updated kit is written by ``flow/kit_update.py``. It finds the banned
  cells by their Liberty function, clock-gating attribute, flip-flop group,
  drive and flavour (26 cells in L, R and SL) and scales the capacitance
  columns of the extraction rules and the layer RC of the estimates.

The ECO (``make eco``, ``flow/eco.tcl``):

* replaces every banned cell of the frozen netlist: an SLVT flop by the same
  drive in LVT, which has the same footprint, and a smallest XOR or XNOR by
  the next drive of its flavour;
* extracts with the updated rules and repairs what then fails, to 10 ps of
  setup margin at SS and 5 ps of hold margin at FF, by sizing and buffering
  only; from release 1.4 a second setup repair, limited to threshold swaps,
  aims at 45 ps at SS, since the swaps of the update left release 1.4's worst
  ECO path under the +60 ps kept at sign-off and this stage reads about 16 ps
  under sign-off there (R36, R40);
* puts every cell of the frozen design back in its frozen place and locks it,
  the swapped flops and widened cells included, so that legalization places
  only new cells; it stops if a widened cell has no room or a frozen cell
  moved;
* routes again every net whose pins changed, and writes the changed instances
  by kind (``changed_instances.csv``, ``changed_summary.txt``).

From release 1.4 the routed round of the frozen flow and the ECO also give
each input whose hold at SS is under 15 ps a ``BUFx2_ASAP7_75t_R`` before the
register input at the end of its worst path (at most three an input, and only
where that register input keeps 100 ps of setup slack at SS). An input path
starts at the port budget's reference register's early arrival and ends at a
register's late arrival, so the derates act on the whole tree latency, which at
SS is about twice that at FF, and the hold repair at FF leaves inputs into late
registers with the least hold at SS.

It has its own sign-off configuration, ``signoff/p2l_engine_eco.toml``, with
the same limits, whose frozen check compares the ECO's layout with the frozen
one and keeps logic, pins, pin order, outline and placement.

On the frozen database of release 1.2 (R25) the frozen netlist holds 477
smallest XOR and XNOR cells and 50 SLVT scan flops. The ECO (R26) replaced
all 527 in place, moved no cell and added none; setup at SS went from +73.5
ps (frozen, kit's rules) through +59.4 ps (frozen, updated rules) to +54.1 ps
after the swaps, and hold at FF from +5.7 to +6.1 ps (flow figures,
``runs/r22_release_1_2.rst``).

Earlier releases barred the update's cells from the frozen design, so their
ECO had nothing to swap: on release 1.1 it changed no instance, its layout
equalled the frozen one, and its frozen check could not compare the two
(``runs/r19_signoff_1_1.rst``). A run with a test ban of two kinds that the
design uses replaced all 322 of their instances, kept the netlist equivalent
and met timing, but moved 92 of them with their neighbours
(``runs/r13_test_ban.rst``).

Spare cells
===========

The frozen layout carries spare cells for metal-only ECOs
(``flow/spares.tcl``). They are placed after global placement and before the
scan chains are stitched.

* Grid: the core (248.508 x 153.360 um) is cut into 11 by 7 tiles of 22.6 by
  21.9 um, the fewest tiles of at most 24 um a side. Each tile gets one group
  at its free point nearest the tile's centre, 3 um clear of every macro halo
  and of the core edge; a tile that lies wholly under macros gets none.
* Group: two ``INVx2``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``,
  ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1`` (the kit has no 2-input
  mux cell; AO22 with one of the inverters serves as one) and two ``SDFHx1``
  flops, all in RVT, with one ``TIELOx1``. No cell is one that the late kit
  update bans.
* Gates: every input on the group's tie cell, outputs open, dont_touch (with
  the tie cell and its net), so repair neither removes nor sizes them.
* Flops: clocked from ``core_clk`` and built into its tree, data input on the
  tie cell, stitched into the chains like every other flop; not dont_touch,
  since the clock tree builder stops at a dont_touch flop.
* Names: ``spare_COLUMN_ROW_KIND``.

Release 1.2 has 73 groups, 876 spare cells and 73 tie cells, 0.93% of the
94,538 placed cells, and every placed cell is within 16.7 um of a group's
centre (R25). The floorplan check counts the spares (0.8% to 1.2% of the
placed cells), every kind in every group, their ties and clocks, and the reach
(at most 24 um), and fails on a layout without them. The ECO keeps every spare
in its place.

Metal revision A1
=================

A1 was a metal revision of A0's ECO layout. It added the APB error response
and the revision in ID's low byte on spare cells, with A0's base layers
unchanged. Its patches, scripts and level configuration are kept under
``eco/a1/`` and run at commit e38c183 (release 1.5), not at the current
commit, and are outside the build and CI. B0 and C0 carry its function in
``rtl/``.

RTL freeze
==========

The RTL was frozen at commit d805f2f, after the first whole sign-off runs. A
later change to ``rtl/`` needs a reason from a sign-off report, a review or a
failing test, and its run record names it.

* b783fac changes the ``rl`` word so that a segment's end rides on its last
  entry (review finding RV-1, ``runs/r08_closure.rst``). It was reviewed from
  this specification and the change alone before the RTL was written.
* Release 1.1 changes the merge tree so that it reads the run buffers in place
  (``runs/r11_merge_tree.rst``). The change was reviewed from this
  specification and the change alone before its RTL (RV-11 to RV-14).
* Release 1.1 then gives each leaf a lane a run buffer, lets the sorter reuse
  any run place already read and holds each segment's start
  (``runs/r16_merge_tree_places.rst``), because the first tree missed 128
  cycles a segment for some keys (RV-12). This change was reviewed from the
  specification and the change alone after its RTL was first written
  (RV-19 to RV-34).
* Release 1.3 gates each macro clock pin in its SRAM wrapper by that cycle's
  access, because the power breakdown of release 1.2 (R25) put 38.0 mW of the
  94.9 mW in the macros' own clock pins. The change touches only the three
  wrappers, a new gate wrapper and the ports that carry ``scan_en`` to them;
  the locked testbench passes unchanged.
* Revision B0 repairs three faults found at the ports, each shown by a test
  of the testbench that fails on the earlier RTL
  (``runs/r55_release_1_6.rst``). After a stall of ``rl`` an entry could leave
  later than the 5-cycle bound, so ``mc_rsp_ready`` is now held low while a
  word waits in the output queue. After an APB reset the first copy into the
  shadow could be a stale snapshot, so the first round after a clear of the
  handshake only requests. A core reset cleared the snapshot register while
  the APB half could be copying it, so the snapshot register, and likewise the
  APB half's control data, are no longer reset. The same change brings A1's
  error response and ID 0x50324C03 into ``rtl/``.
* Revision C0 repairs ERR after a core reset, shown by a test of the testbench
  that fails on B0's RTL (``runs/r60_release_1_7.rst``). B0 compared the first
  snapshot after a core reset with the old shadow, so an ERR bit stayed clear
  when the errors counted since the reset brought its counter back to the old
  value. The first copy after a core reset now also sets the bit of every error
  counter whose shadow is not zero. ID is 0x50324C04.
