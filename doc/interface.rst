=======================
p2l_engine interface
=======================

The engine has seven streaming ports on ``core_clk``, an APB3 slave on
``apb_clk`` and the scan ports. This note gives what is seen at each of them,
including the outcome wherever two requests meet on one address or resource.
The cycle-level pipelines behind the ports are in ``specification.rst``.

Handshake
=========

Every streaming port is a valid/ready pair. A transfer happens in a cycle
where valid and ready are both high at the rising edge of ``core_clk``.

* Once a sender raises valid, it holds valid and data unchanged until the
  transfer. The engine does so on every port it drives.
* Ready may rise and fall without a transfer. The engine never makes its ready
  depend on its own port's valid or data in the same cycle.
* Every valid and ready that the engine drives comes from a flop.
* A core reset withdraws whatever the engine offers, without a transfer (see
  Resets at the ports).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``fb_cmp_valid``
     - in
     - 1
     - core
     - write completion beat offered
   * - ``fb_cmp_ready``
     - out
     - 1
     - core
     - write completion beat taken
   * - ``fb_cmp_data``
     - in
     - 128
     - core
     - lane 0 in [63:0], lane 1 in [127:64]
   * - ``fb_seg_valid``
     - out
     - 1
     - core
     - segment beat offered to the flash write path
   * - ``fb_seg_ready``
     - in
     - 1
     - core
     - segment beat taken
   * - ``fb_seg_head``
     - out
     - 1
     - core
     - 1 on a header beat
   * - ``fb_seg_data``
     - out
     - 128
     - core
     - header or two records
   * - ``fb_vic_valid``
     - in
     - 1
     - core
     - victim segment beat offered
   * - ``fb_vic_ready``
     - out
     - 1
     - core
     - victim segment beat taken
   * - ``fb_vic_head``
     - in
     - 1
     - core
     - 1 on a header beat
   * - ``fb_vic_data``
     - in
     - 128
     - core
     - header or two records
   * - ``mc_req_valid``
     - out
     - 1
     - core
     - lookup request offered
   * - ``mc_req_ready``
     - in
     - 1
     - core
     - lookup request taken
   * - ``mc_req_data``
     - out
     - 64
     - core
     - tag and LBA
   * - ``mc_rsp_valid``
     - in
     - 1
     - core
     - lookup response offered
   * - ``mc_rsp_ready``
     - out
     - 1
     - core
     - lookup response taken
   * - ``mc_rsp_data``
     - in
     - 64
     - core
     - tag, mapped flag and PPA
   * - ``mc_ack_valid``
     - in
     - 1
     - core
     - map-commit acknowledgment offered
   * - ``mc_ack_ready``
     - out
     - 1
     - core
     - map-commit acknowledgment taken
   * - ``mc_ack_data``
     - in
     - 64
     - core
     - LBA and sequence
   * - ``rl_valid``
     - out
     - 1
     - core
     - relocation entry or marker offered
   * - ``rl_ready``
     - in
     - 1
     - core
     - relocation entry or marker taken
   * - ``rl_data``
     - out
     - 128
     - core
     - entry or end-of-segment marker
   * - ``apb_psel``
     - in
     - 1
     - APB
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - APB
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - APB
     - APB3 write
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address, [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - read data
   * - ``apb_pready``
     - out
     - 1
     - APB
     - 1 outside reset, no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - error response (A1, B0, C0), always 0 in A0
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Bit maps
========

Reserved fields are ignored on input and driven 0 on output.

Write completion, fb_cmp
------------------------

Lane i occupies ``fb_cmp_data[64*i +: 64]``. Lane 0 is older than lane 1.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - LBA
     -
   * - [55:40]
     - sequence
     - see ``integration.rst`` for the numbering rule
   * - [59:56]
     - zone
     - open zone, 0 to 15
   * - [60]
     - lane valid
     - 0: the lane is ignored entirely, its close bit too
   * - [61]
     - close
     - the record is the last of its zone's current segment
   * - [63:62]
     - reserved
     -

Slots are assigned by counting, in acceptance order, lane 0 before lane 1. A
segment is drained when it reaches 128 records or when a record with close set
is accepted, and the zone's next record starts slot 0 of a new segment. A beat
with both lanes invalid is accepted and has no effect.

Segment out, fb_seg
-------------------

A segment is one header beat and then ceil(count / 2) data beats. Segments are
sent one at a time, never interleaved.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Beat
     - Bits
     - Content
   * - header, ``fb_seg_head`` = 1
     - [7:0]
     - record count, 1 to 128
   * -
     - [11:8]
     - zone
   * -
     - [127:12]
     - 0
   * - data k, ``fb_seg_head`` = 0
     - [63:0]
     - record in slot 2k, with its CRC
   * -
     - [127:64]
     - record in slot 2k+1, or 0 on the last beat of an odd count

Victim in, fb_vic
-----------------

Same framing as ``fb_seg``, with a different header.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Beat
     - Bits
     - Content
   * - header, ``fb_vic_head`` = 1
     - [24:0]
     - segment number
   * -
     - [39:32]
     - record count, 1 to 128
   * -
     - others
     - ignored
   * - data k
     - [63:0]
     - record in slot 2k
   * -
     - [127:64]
     - record in slot 2k+1, ignored on the last beat of an odd count

Lookup request and response, mc_req and mc_rsp
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Port
     - Bits
     - Field
   * - ``mc_req_data``
     - [39:0]
     - LBA
   * -
     - [45:40]
     - tag
   * -
     - [63:46]
     - 0
   * - ``mc_rsp_data``
     - [31:0]
     - PPA, {segment number[24:0], slot[6:0]}
   * -
     - [32]
     - mapped
   * -
     - [45:40]
     - tag of the request answered
   * -
     - others
     - ignored

A segment's lookups are issued in ascending {LBA, slot} order, records with a
bad CRC skipped, and segments in the order they arrived on ``fb_vic``.

Map-commit acknowledgment, mc_ack
---------------------------------

``mc_ack_data`` carries LBA in [39:0] and sequence in [55:40]. The other bits
are ignored. ``mc_ack_ready`` is high whenever the core domain is out of
reset.

Relocation, rl
--------------

Bit 127 tells a relocation entry from a standalone end-of-segment marker. Bit
88 is set only on the entry that ends its segment, which then also carries the
segment's counts.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Word
     - Bits
     - Field
   * - entry, [127] = 0
     - [39:0]
     - LBA
   * -
     - [55:40]
     - sequence
   * -
     - [87:56]
     - old PPA, the page in the victim segment
   * -
     - [88]
     - end of segment
   * -
     - [103:96]
     - records relocated, with [88] = 1 (else 0)
   * -
     - [111:104]
     - records stale (map miss or hazard hit), with [88] = 1 (else 0)
   * -
     - [119:112]
     - records with a bad CRC, with [88] = 1 (else 0)
   * -
     - others
     - 0
   * - marker, [127] = 1
     - [24:0]
     - segment number
   * -
     - [39:32]
     - records relocated
   * -
     - [47:40]
     - records stale (map miss or hazard hit)
   * -
     - [55:48]
     - records with a bad CRC
   * -
     - others
     - 0

Every segment ends exactly once on ``rl``, either with an entry whose bit 88
is set or with a marker, never both. The end is sent once every record of the
segment has been decided, and after every other entry of the segment. Its
three counts add up to the segment's record count, and an end entry counts
itself as relocated. An end entry's segment number is in its old PPA
([87:63]), and a marker's in [24:0].

The end rides on the entry of the segment's last decided record when that
record is live. When the last decided record is stale, a marker takes its
output slot. When the segment's last record is taken with no lookup of the
segment undecided (a segment without lookups, or a long tail of records with
a bad CRC), a marker waits for a free output slot. Markers and entries of
different segments can leave out of order. Entries of the next segment can
come before a segment's end, and a short segment of the other parity can end
before an older segment. An entry belongs to the segment named in its old PPA.

A relocation entry means that the record was live when its response was
compared. It does not prove that the record is still live when the copy's
map update arrives, and that update can be refused.

Registers
=========

The registers are 32 bits wide at byte addresses, and the word address is
``apb_paddr[11:2]``. Reads of other addresses return 0, and writes to them and
to read-only registers change nothing. ``apb_pready`` is 1 outside reset, so
every transfer takes exactly a setup and an access cycle. Whether such a
transfer also signals an error depends on the revision (see Revisions).

.. list-table::
   :header-rows: 1
   :widths: 8 15 7 11 33 26

   * - Address
     - Name
     - Access
     - Reset
     - Content
     - Counted at
   * - 0x000
     - ID
     - RO
     - 0x50324C0R
     - constant; the low byte R is the revision (0x01 in A0, 0x02 in A1,
       0x03 in B0, 0x04 in C0)
     -
   * - 0x004
     - CTRL
     - RW
     - 0x00000007
     - [0] APPEND_EN, [1] DRAIN_EN, [2] GC_EN
     -
   * - 0x008
     - ERR
     - W1C
     - 0
     - [0] CRC error, [1] unexpected tag, [2] unmatched acknowledgment,
       [3] bad frame
     -
   * - 0x010
     - APPENDED
     - RO
     - 0
     - records accepted on ``fb_cmp``
     - ``fb_cmp`` transfer
   * - 0x014
     - DRAINED
     - RO
     - 0
     - segments sent on ``fb_seg``
     - transfer of the segment's last data beat on ``fb_seg``
   * - 0x018
     - VICTIMS
     - RO
     - 0
     - records taken from ``fb_vic`` data beats
     - the sorter takes the beat from its 4-beat FIFO
   * - 0x01C
     - RELOCATED
     - RO
     - 0
     - records judged live and queued for ``rl``, including those whose
       update is later refused
     - ``mc_rsp`` transfer of the response
   * - 0x020
     - MAP_MISSES
     - RO
     - 0
     - records stale by the page check
     - ``mc_rsp`` transfer of the response
   * - 0x024
     - HAZARD_HITS
     - RO
     - 0
     - records stale only by the hazard check
     - ``mc_rsp`` transfer of the response
   * - 0x028
     - CRC_ERRORS
     - RO
     - 0
     - victim records with a bad CRC
     - the sorter's CRC check
   * - 0x02C
     - UNMATCHED_ACKS
     - RO
     - 0
     - acknowledgments that matched no hazard entry
     - ``mc_ack`` transfer
   * - 0x030
     - UNEXPECTED_TAGS
     - RO
     - 0
     - responses whose tag had no lookup in flight
     - ``mc_rsp`` transfer of the response
   * - 0x034
     - BAD_FRAMES
     - RO
     - 0
     - ``fb_vic`` beats or headers dropped
     - the sorter takes the beat from its 4-beat FIFO

Unused bits read 0.

Revisions
---------

Revision A0 is the first base-layer design. A1 is a metal revision of A0 that
keeps every cell and changes only signal wiring. B0 has new base layers, built
from RTL that has A1's APB behaviour and three repairs. C0 has new base layers
again, built from B0's RTL with one more repair to ERR after a core reset. The
ports, timing budgets and throughput are the same in all four.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Item
     - A0
     - A1
     - B0
     - C0
   * - ID
     - 0x50324C01
     - 0x50324C02
     - 0x50324C03
     - 0x50324C04
   * - ``apb_pslverr``, transfer to a word with no register (read or write)
     - 0
     - 1 in the access cycle
     - 1 in the access cycle
     - 1 in the access cycle
   * - ``apb_pslverr``, write to ID or a counter
     - 0
     - 1 in the access cycle
     - 1 in the access cycle
     - 1 in the access cycle
   * - ``apb_pslverr``, any other cycle
     - 0
     - 0
     - 0
     - 0
   * - ``mc_rsp_ready`` while a word waits in the output queue
     - as output credits allow
     - as output credits allow
     - low
     - low
   * - ``rl`` bound under Latency, after a stall of ``rl``
     - can be missed
     - can be missed
     - met
     - met
   * - First shadow copy after an APB reset
     - can be the last snapshot from before the reset
     - can be the last snapshot from before the reset
     - a snapshot requested after the reset, counters read 0 until it arrives
     - as B0
   * - First shadow copy after a core reset
     - can be torn between the old and the cleared counts
     - can be torn between the old and the cleared counts
     - the cleared counters and any events counted since
     - as B0
   * - ERR after a core reset, shadow of an error counter not zero
     - set
     - set
     - stays clear when the counts since the reset equal the old value
     - set

In A1, B0 and C0, ``apb_pslverr`` is high in the access cycle (``apb_psel``,
``apb_penable`` and ``apb_pready`` high) of a transfer to an address that
holds no register, and of a write to a read-only register (ID and the ten
counters). CTRL (0x004) and ERR (0x008) are the only writable registers, and
0x00C and 0x038 to 0xFFC hold none. The byte offset ``apb_paddr[1:0]`` is not
decoded. An error transfer changes no register, and an error read returns 0,
as in A0. ``apb_pslverr`` is low in every other cycle, in reset too. It is
decoded from the live address and controls of the access cycle, so its path
from the APB inputs has 1.0 ns of the 5.0 ns period, after the 2.0 ns input and
output budgets.

Control bits
------------

* APPEND_EN low holds ``fb_cmp_ready`` low. Beats already accepted are still
  staged and drained.
* DRAIN_EN low stops a new segment from starting on ``fb_seg``. A segment
  already started is sent to its end.
* GC_EN low stops a new victim header from being taken. A segment already
  started is taken to its end, and ``fb_vic_ready`` falls once the port's
  buffer is full. Beats that are not a good header are still dropped and
  counted while a header is expected.

CTRL reads back the value last written at once. The core uses its own copy,
which at the nominal clocks takes a written value at most 4 ``apb_clk`` plus 4
``core_clk`` periods after the write's access cycle.

Counters
--------

The counters live in the core domain. They are 32 bits, wrap, and are cleared
by a core reset only. The APB side reads a shadow copy that is refreshed
continuously through the snapshot crossing. All ten counters of one shadow copy
are taken in the same ``core_clk`` cycle. A read returns counts no older than 8
``apb_clk`` plus 8 ``core_clk`` periods before the read's setup cycle.

Each event is counted at the step given in the register table. A counter holds
an event at most 8 ``core_clk`` cycles after that step.

An ERR bit is set when a shadow update changes its counter, and is cleared by
writing 1 to it. When a set and a clear meet in one cycle, the bit stays set.
A core reset clears every counter, so the first shadow update after it sets the
bit of each error counter whose shadow is not zero, even when the events
counted since bring the counter back to its old value. An event that a counter
held less than 8 ``apb_clk`` plus 8 ``core_clk`` periods before ``core_rst_n``
falls can be cleared before it reaches the shadow, and then sets no bit.

Latency
=======

These bounds are checked by assertions in the testbench.

* A response accepted on ``mc_rsp`` in cycle T, for a record that is relocated,
  has its entry on ``rl`` with ``rl_valid`` high by cycle T+5, provided
  ``rl_ready`` has been high since T.
* A completion accepted on ``fb_cmp`` in cycle T is visible to the hazard check
  by cycle T+3. Every record whose lookup response is accepted in cycle T+1 or
  later is checked against it. For a response accepted in cycle T or earlier the
  outcome is free.

Resets at the ports
===================

The minimum length of each reset and what it clears inside are specified in
``specification.rst``. At the ports:

* While the core domain is in reset, and until its synchronizer releases it,
  every ready and valid that the engine drives on ``fb_``, ``mc_`` and ``rl_``
  is low, so no transfer is accepted or offered.
* While the APB domain is in reset, ``apb_pready`` is low and ``apb_prdata``
  is 0.
* After either reset, every ready rises within 8 cycles of its clock after the
  synchronizer releases the domain, without any other stimulus, when its control
  bit is set and the port has room.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Abandoned by a core reset
   * - ``fb_cmp``
     - Every completion accepted and not yet sent on ``fb_seg``. Its hazard
       entry is gone, and its later acknowledgment counts as unmatched.
   * - ``fb_seg``
     - A segment partly sent. The next beat after the reset is a header.
   * - ``fb_vic``
     - A segment partly received. The engine expects a header, so the rest of
       the old segment is dropped beat by beat and counted in BAD_FRAMES.
   * - ``mc_req``
     - Every lookup in flight. A request held on the port is withdrawn.
   * - ``mc_rsp``
     - Responses to lookups from before the reset. One that still arrives is
       dropped and counted in UNEXPECTED_TAGS.
   * - ``mc_ack``
     - Nothing is lost at the port. Acknowledgments of earlier completions
       count as unmatched.
   * - ``rl``
     - Entries and markers not yet sent, including an entry held on the port.
   * - ``apb_``
     - Nothing. The registers stay, and the first snapshot requested after the
       reset holds the counts since the reset.

A transfer in progress when an APB reset starts waits with ``apb_pready`` low
and completes once the slice leaves reset, like one whose setup cycle falls in
reset. A write then takes effect and a read returns its register. An APB reset
abandons nothing on the core ports.

An access in the first cycle after a reset
------------------------------------------

* On a core port, a valid raised in the first cycle after the core reset is
  held by the sender until ready rises, and the transfer then completes
  normally. The first ``fb_seg`` beat after the reset is a header, and the first
  ``fb_vic`` beat must be one.
* A completion accepted in the first cycles after the reset takes slot 0 of its
  zone, whatever the zone held before.
* An APB access in the first cycle after the APB reset completes with the
  reset values, and counters read 0 until the first snapshot requested after
  the reset arrives. Its CTRL write reaches the core like any other.

Requests that meet
==================

Two lanes to one zone
  The records take consecutive slots, lane 0 first, and are written in one
  cycle because they fall in different banks. If lane 0 ends the segment, lane
  1 takes slot 0 of the next segment and is written once the drain has read
  that slot. Records of other zones may go ahead of it meanwhile.

An append and a drain on one bank
  The drain read wins and the write waits a cycle. Records of one zone are
  never reordered, and no slot is written before the drain has read it.

A fill and a retirement of one hazard entry in one cycle
  Cannot happen. Fills take only free entries, and a retirement clears only a
  valid one. An entry cleared at the end of a cycle can be filled from the next
  cycle on.

A response whose LBA is being filled in the same cycle
  Covered by the hazard latency above. A completion accepted in cycle T is seen
  by every record whose response is accepted in T+1 or later. Earlier responses
  may go either way.

A response and the acknowledgment of a newer write
  A response accepted in cycle K-1 or earlier is still checked against a
  completion whose acknowledgment is accepted in cycle K. A response accepted
  in K or later is not blocked by it.

A tag freed and reissued
  A tag is freed in the cycle after its response is accepted and may be issued
  again from the following cycle, behind the tags already in the free list. A
  tag counts as in flight from its issue inside the engine, which can be
  earlier than its ``mc_req`` handshake while the request port is held. A
  response with that tag accepted in or after the cycle of the new issue is
  taken as the answer to the new lookup. One accepted between the free and the
  new issue is an unexpected tag. The map cache sends exactly one response for
  each request, so only a faulty map cache reaches either case.

A response with an unexpected tag
  Accepted, dropped and counted in UNEXPECTED_TAGS, which sets ERR[1]. No tag is
  freed and no record is decided.

An acknowledgment that matches no entry
  Accepted and counted in UNMATCHED_ACKS, which sets ERR[2]. No entry is
  retired and no credit is returned.

An acknowledgment that matches two entries
  The lowest-index entry retires. The other waits for its own acknowledgment.
  Two acknowledgments of one LBA and sequence in consecutive cycles retire two
  entries.

A head flag during a data beat
  Ignored. The beat is data.

A bad victim header
  A header with a count of 0 or above 128, or a beat without ``fb_vic_head``
  while a header is expected, is accepted, dropped and counted in BAD_FRAMES,
  which sets ERR[3]. The engine keeps expecting a header.

A CRC error in a victim record
  The record is sorted like any other, never looked up, counted in CRC_ERRORS
  (setting ERR[0]) and in its segment's end.

An APB write during a crossing
  CTRL takes the write at once. The crossing in flight carries the older value,
  and the next one carries the newest, so the core ends with the last value
  written. Values written and overwritten within one crossing may never reach
  the core.

An APB read during a crossing
  Returns the shadow copy. A snapshot never updates the shadow copy partly.

A write of 1 to an ERR bit that is being set
  The bit stays set.
