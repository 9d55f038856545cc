========================
p2l_engine design review
========================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below comes with a
concrete case that fails, worked through the plan step by step. DR-1 to DR-9
came from the first review and DR-10 to DR-14 from the second, on the plan
with the first review's fixes in it. DR-15 came from the protocol model.
DR-16 to DR-20 came from a review, by one reader with only the requirements
and the plan, of the plan's sections on the late kit update, spare cells and
macro clock gating. DR-21 came from the trace of release 1.3's hold buffers
(R32, ``runs/r32_release_1_4.rst``). DR-22 to DR-24 came from a review, by one
reader with the requirements and the plan, of the plan's section on the metal
revision A1.
RV-1 to RV-4 came from a review of the signed-off design (R7), and RV-5 to
RV-10 from the review of the RV-1 format change, made from the specification
and the change alone before the RTL. RV-11 to RV-14 came the same way from the
review of the merge tree of release 1.1, and RV-15 to RV-18 from a review of
release 1.0. RV-19 to RV-34 came from a review, from the specification and the
change alone, of the second merge tree of release 1.1 (two lanes a leaf, free
run places, start hold); it was made after that RTL was first written, and
RV-21 had been found by the testbench the same day.

The last column names what checks each fix: testbench runs by their ``+test=``
argument, switches of the Murphi models (``model/protocol.m`` and
``model/validity.m``), each of which brings back its counterexample when the
rule is taken out, the merge tree's own test (``make merge-test``) and
sign-off checks. All twelve testbench runs pass. State is closed when the fix
is in and its checks pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 24 23 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Segment A has 55 lookups in flight at a map latency of 60. Segment B is
       a closed zone's 5 records, and segment C, of A's parity, starts issuing.
       C overwrites A's segment number, A's late responses fail the page check
       and live records are not relocated. Records with a bad CRC cause the
       same.
     - high
     - In the design. A count of outstanding lookups for each parity. A
       segment's first record, looked up or not, waits until its parity is
       idle and its marker is queued, and latches the segment number then.
     - ``dr1_short`` (segments of 1 to 10 records and bad CRCs between full
       ones, at L = 60), ``validity.m`` switch ``NO_PARITY_WAIT``
     - closed
   * - DR-2
     - With single-port run buffers the tree can read only after a buffer is
       full. Its first output comes at about cycle 145, so each segment takes
       140 to 145 cycles against 128.
     - high
     - In the design. Run buffers with one write and one read port
       (``fakeregfile_128x64``), each run's head read as soon as it is
       written, and leaf queues that hold a whole run and two more words.
     - ``workload`` (``gc_cycles_per_segment``), ``dr2_order`` (random,
       presorted and reverse-sorted segments, 128 cycles each), sign-off
       bench check
     - closed
   * - DR-3
     - Zone A holds 127 records and a beat brings two more for A, while slot 0
       is not yet drained. Waiting for two free slots stalls the port for good,
       and accepting overwrites a record. A ready decoded from the zone bits
       misses the port budget, and one fed by a late table count lets four
       fills into two entries.
     - high
     - In the design. ``fb_cmp_ready`` from a flop with a two-beat skid buffer,
       hazard credits kept in the append unit, and a lane that waits for its
       slot while records of other zones go ahead.
     - ``dr3_append`` (wraps inside a beat, drain held back, full hazard
       table), ``workload``, port budgets in sign-off timing
     - closed
   * - DR-4
     - A relocation copy (X, 7) is accepted, the host then writes X with
       sequence 9, and the copy's conditional update is refused. Without an
       acknowledgment the entry never retires, X is judged stale for good, and
       32 such entries stop ``fb_cmp``.
     - high
     - Integration rule. Every accepted completion is acknowledged exactly
       once, whether or not its update was applied.
     - ``dr4_refused``, ``protocol.m`` switch ``NO_ACK_ON_REFUSE``
     - closed
   * - DR-5
     - 64 lookups are in flight when ``core_rst_n`` pulses. After release the
       old response for tag 0 is matched against a new record. A reset after
       beat 30 of a victim segment makes beat 31 read as a header.
     - high
     - In the design and by integration rule. The map cache clears the
       engine's lookups on a core reset, an outstanding-tag vector drops
       unexpected responses before the tracking RAM is read, and head flags
       frame ``fb_vic`` and ``fb_seg``.
     - ``dr5_core_reset``, ``resets``, ``errors`` (injected responses),
       ``validity.m`` switch ``NO_OUTSTANDING_CHECK``
     - closed
   * - DR-6
     - Swapping a stock ICGx1 at 20 fF for the late kit moves a gated clock 60
       ps earlier. A path with 40 ps of slack ends at -20 ps, or about -36 ps
       from an SLVT flop that becomes LVT.
     - high
     - In the design. The clock gate is ICGx2 (ICGx1 barred), and repair
       keeps 50 ps of setup margin at SS and 10 ps of hold margin at FF.
       Until release 1.1 the update's other cells were barred as well; since
       release 1.2 the frozen design may hold them and the ECO swaps them.
     - Routed run R5 (setup +69.9 ps at SS, hold +5.5 ps at FF); the ECO on
       the late kit, R9 and R20 (hold +3.9 and +5.7 ps at FF, setup +54.3 and
       +72.9 ps at SS, no banned cell), and R26 (527 banned cells swapped,
       setup +68.6 ps at SS, hold +6.0 ps at FF). The hold repair margin at
       FF was cut to 5 ps in releases 1.0 to 1.3, since 10 ps cost 2,000
       cells (``runs/r05_first_route.rst``), most of them on scan-in paths;
       with the chains in the order of the clock tree, release 1.4 repairs
       to the planned 10 ps: R41 and R42 (hold +7.3 and +7.7 ps at FF, setup
       +83.5 and +62.6 ps at SS, 543 banned cells swapped,
       ``runs/r32_release_1_4.rst``)
     - closed
   * - DR-7
     - After two writes to CTRL both toggles are back at 0, and a core reset
       leaves the core disabled while CTRL reads enabled. After an odd number of
       writes the same reset captures the value again.
     - medium
     - In the design. Each reset, synchronized into the other domain, clears
       that end of both handshakes, and CTRL is resent whenever the crossing is
       idle.
     - ``dr7_crossing`` (each reset at 30 points of a crossing, after one and
       two writes), ``resets``
     - closed
   * - DR-8
     - 16 zones written in step, two a beat. With bank = slot[2:0] both lanes
       hit one bank every beat, and the append rate falls to about 188 cycles a
       segment.
     - medium
     - In the design. Bank = (slot[2:0] + zone[2:0]) mod 8.
     - ``workload`` (``append_cycles_per_segment``), ``dr3_append`` (zones 0
       and 8 at one slot share a bank)
     - closed
   * - DR-9
     - At a map latency of 63, 64 tags give 64 / 66 records a cycle, about 132
       cycles a segment. Acknowledgments at 48 cycles give 32 / 52, about 208.
     - medium
     - In the design. The specification derives both rates and the latency
       bounds for one record a cycle, and the workload runs at those bounds.
     - ``workload`` (L = 60, A = 28), ``dr9_slow`` (L = 124, A = 60)
     - closed
   * - DR-10
     - A pending entry of X with the record's own sequence or an older one
       blocks a live record, which is judged stale. The pending update is then
       refused, the victim is erased, and no live copy of X is left.
     - high
     - In the design. Only a strictly newer pending sequence blocks. An
       integration rule fixes the sequence numbering.
     - ``dr4_refused`` (pending sequences at offsets around the wrap, the
       record's own included), ``protocol.m`` switch ``ANY_PENDING_BLOCKS``,
       ``validity.m``
     - closed
   * - DR-11
     - A core reset alone loses the records of every open zone, and the hazard
       table with them. A victim sent at once can be judged against an empty
       table, and the lost segments never reach flash.
     - high
     - Integration rule. No victim until every earlier completion is
       acknowledged, then the completions of every segment not fully received
       on ``fb_seg`` are sent again from its first page.
     - ``dr5_core_reset`` (slot 0 restart, unmatched count, victims held
       until the earlier completions are acknowledged)
     - closed
   * - DR-12
     - With the bank fix, zones written in step still fill together, drain one
       after another and hold the in-order port, about 187 cycles a segment.
     - medium
     - Integration rule. The writer keeps the zones' fill levels 8 slots
       apart.
     - ``workload`` (whole rounds of 16 staggered zones)
     - closed
   * - DR-13
     - ``rl`` stalls, the engine holds ``mc_rsp``, and a shared map-cache
       pipeline stops its acknowledgments behind the held response. The hazard
       table fills, ``fb_cmp`` stops, and the relocation engine's own
       completions cannot enter.
     - high
     - Integration rule. Acknowledgments never wait on held responses, and the
       engine keeps ``mc_ack_ready`` high.
     - ``protocol.m`` switch ``ACK_WAITS_ON_RSP`` (deadlock without the rule,
       none with it), ``backpressure`` (responses held for 300 cycles),
       ``random``
     - closed
   * - DR-14
     - The relocation engine cannot tell when the last live record of a victim
       segment has been sent, so it erases the victim early or never.
     - high
     - In the design. An end-of-segment marker on ``rl`` with the counts of
       relocated, stale and bad records, after every entry of its segment.
       Erasing only after it is an integration rule.
     - ``dr1_short``, ``errors``, ``protocol.m`` switch
       ``ERASE_BEFORE_MARKER``
     - closed
   * - DR-15
     - Segment 0 holds X1 and is handed over as a victim before X1's map update
       has been issued. The lookup finds X unmapped, X1 is judged stale, the
       marker comes with no entries and the segment is erased before the
       update arrives. X1 is lost, and so is a copy whose own segment is
       collected while its update is in flight.
     - high
     - Integration rule. A segment becomes a victim only after every
       completion in it has been acknowledged.
     - ``protocol.m`` switch ``VICTIM_UNACKED``. No testbench run breaks the
       rule.
     - closed
   * - DR-16
     - The macro clock gate is ICGx2, which the clock tree step does not
       resize. A macro clock pin with its wire is about 30 fF, at which ICGx2
       takes about 134 ps at TT against the 60 ps clock-pin limit, on all 14
       macro clock pins.
     - high
     - In the design. A macro gate wrapper of its own,
       ``p2l_macro_clock_gate``, around ICGx6p67DC (43 ps at 30 fF at TT in
       RVT), which the layout swaps for its LVT twin.
     - ``make clock-pins`` on R29's layout (worst macro clock-pin slew 27.8
       ps at TT, 34.5 ps in release 1.2), sign-off's slew check (R29, R30)
     - closed
   * - DR-17
     - XOR2xp5 and XNOR2xp5 become XOR2x1 and XNOR2x1, three sites wider. An
       ECO that holds only cells of unchanged master lets legalization move
       grown cells and their neighbours (88 of 322 in the test ban run R13),
       and the ECO's frozen check, which keeps placement, fails.
     - high
     - In the flow. Legalization in the frozen flow keeps three free sites on
       the right of every XOR2xp5 and XNOR2xp5, and the ECO puts every frozen
       cell back in its place and locks it, swapped flops and widened cells
       included; it stops if a widened cell has no room or a frozen cell
       moved.
     - the ECO's sign-off frozen check (R26: 527 cells resized, none
       moved or added), the test ban run on those cells (R24)
     - closed
   * - DR-18
     - Behind a gate the clock tree step finds no macro clock pin, and the
       tree builder does not balance through a gate. ICGx2 at 30 fF takes
       about 119 ps at SS against 45 ps for the leaf buffer, so the macros
       are clocked about 74 ps late at SS and 29 ps late at FF, with about
       1,200 more hold buffers.
     - high
     - In the flow. Before the tree is built each macro gate's clock pin is
       taken off the clock net; afterwards it is joined to the nearest leaf
       of the register tree and the gate placed beside its macro pin, in
       place of the leaf buffer of release 1.2.
     - ``make clock-pins`` on R29's layout: macros clocked +46.2 ps after the
       registers' mean at SS and +20.9 ps at FF, against +66.7 and +28.3 ps
       in release 1.2; hold buffers at macro inputs 23 against 29. Setup on
       macro read paths at SS in sign-off's slack check (R29, R30). The
       layout has 11,869 hold buffers against 7,784, almost all on scan-in
       paths of gated register groups (``runs/r28_release_1_3.rst``)
     - closed
   * - DR-19
     - Spare flops placed before stitching are chained like any other flop,
       and fail the stitch if their clock is tied. Placed after it, the
       floorplan check fails on flops on no chain.
     - medium
     - In the flow. Spares are placed after global placement and before the
       chains are stitched; the spare flops are clocked from ``core_clk``,
       take their data from the group's tie cell and are stitched like every
       other flop.
     - the floorplan check (all 26,383 scan flops, the 146 spare flops among
       them, on the 8 chains), the scan shift through all 8 chains of both
       netlists (R25, R26)
     - closed
   * - DR-20
     - A 40 um grid over the 252.8 x 157.7 um die has 28 tiles: at a dozen
       cells a group, 336 spares (0.36% of the cells), and a tile corner 40
       um from its centre.
     - medium
     - In the flow. Tiles of at most 24 um (11 by 7 of 22.6 by 21.9 um), one
       group of 12 in each tile with free room: 73 groups and 876 spare
       cells, 0.93% of the placed cells.
     - the floorplan check's spare count and reach (every placed cell within
       16.7 um of a group), seen to fail on the placed layout with its spares
       stripped
     - closed
   * - DR-21
     - Scan chains stitched by position before the clock tree exists join
       neighbours under different clock gates. In release 1.3 (R29) 13,638 of
       26,379 scan links crossed gates; on such a link the skew of two
       branches of the tree, with the derates on both, exceeds the short
       QN-to-SI delay, and 7,771 of them were repaired with 9,135 hold
       buffers: 9,250 of the layout's 11,869 hold buffers sat on scan-in
       paths.
     - medium
     - In the flow. Once the tree stands, the clock tree step orders the
       chains again by a walk of each clock's tree: each clock gate's flops,
       and the flops under each buffer of the free-running tree whose children
       are leaves, in one path, cut into eight chains of equal length joined
       to the nearest scan pins; lockup latches, chain ends and spare flops
       as before. The hold repair margin at FF is then the planned 10 ps.
     - ``make hold-trace`` (fails over 6,000 hold buffers or 1,000 on scan-in
       paths; seen to fail on R29's layout) on R39's layout: 5,352 hold buffers, 58 on scan-in paths, 43 of them on the
       322 links that cross clock gates;
       sign-off's equivalence and the scan shift through all 8 chains of both
       netlists (R39, R40)
     - closed
   * - DR-22
     - The ECO level's corners with the updated extraction rules stand only
       in the ECO level's own configuration. A1's configuration without them
       extracts with the kit's stock rules, 12% less wire capacitance on M1
       to M4 and 8% on M5 to M7, so the new nets between spare groups and
       every inherited path read too much slack.
     - medium
     - In A1's configuration: the same three corners with the updated rules
       as the ECO level.
     - A1's sign-off corners check naming the updated rules at SS, TT and FF,
       and the same worst setup path as A0's ECO with the same slack, +62.6 ps
       at SS (R45, R47, R48, R49)
     - closed
   * - DR-23
     - The shared include sets the design file, which names A0's APB slice
       and bench, and allows ``apb_pslverr`` as a constant output. Included
       files cannot override one another, so the A1 level would check A0's
       RTL: rtl fails on ``prdata[1:0]`` and ``apb_pslverr``, the gate
       simulation fails at the first ID read, and bench, coverage and mutants
       prove nothing about A1. A0's bench already has the twelve runs that
       the bench allows.
     - medium
     - In the configurations: the design file and the ``apb_pslverr``
       allowance stand in each level's own file; A1's names
       ``design_a1.json``, whose RTL and bench are the patched copies, and
       the address sweep goes into the ``errors`` run.
     - sign-off of A1 with design, bench, rtl and gatesim listing the patched
       files and passing, and A0's two levels passing unchanged (R46 to R48)
     - closed
   * - DR-24
     - Every spare input sits on its group's dont_touch tie net. Routing only
       the new nets and holding every other net's wiring leaves the tie wire
       on a used spare's pin, and the old wire of a replaced gate (A0's
       constant driver of ``apb_pslverr``) on its former loads, so the patch
       is shorted to tie-low or has two drivers.
     - high
     - In the A1 stage: every net whose pins differ from A0's is ripped up
       and routed again, the tie nets of the nine groups used and the cut
       buffer's old output net included, with their dont_touch lifted for
       the edit.
     - sign-off's routing and lvs checks on A1, and the 66 rerouted nets
       equal to the 66 nets whose pins differ between A0's and A1's DEF, with
       no other net's wiring changed (``build/a1/reports/nets.rpt``, R48,
       R49)
     - closed
   * - RV-1
     - A victim segment in which every record is live, at map latency 60.
       ``rl`` carries 128 entries and then the end-of-segment marker, 129
       beats, so GC runs at 129 cycles a segment. The ``workload`` run had
       about 20% stale records and measured 128.
     - high
     - In the design. The end rides on the entry of the segment's last decided
       record (bit 88 and the counts in the reserved bits), or a marker takes
       the slot of a stale last record, so a segment needs no beat beyond its
       records. The 5-cycle bound from response to entry is kept.
     - ``workload`` (an all-live phase of 16 whole segments at L = 60 beside
       the mixed phase; the GC figure is the worse of the two), ``dr1_short``
       (segments interleaved at L = 60), ``validity.m``
     - closed
   * - RV-2
     - The hold margin at FF was cut from 10 to 5 ps to stay under a
       100,000 placed-cell ceiling. The locked ``cells`` is the planned size
       (80,000), and sign-off holds the synthesized netlist to 1.5 times it in
       logic cells. Placed cells have no ceiling.
     - medium
     - The margin was settled from the capacitance increase instead. On the
       routed R8 database the updated extraction rules moved setup at SS by
       -2.2 ps and hold at FF by +1.8 ps (worst endpoints), so 5 ps stays and
       the ECO's repair is small. Specification, README and runs corrected.
     - ``make eco-estimate`` on R8 (``runs/r08_closure.rst``), R9 ECO
     - closed
   * - RV-3
     - The floorplan script recomputed die and core from the measured cell area
       on every run, so an RTL fix moved outline, pins and macros, which the
       ECO must keep.
     - high
     - In the flow. The outline is frozen at R7's die, 260.442 x 162.540 um
       (core 4,743 sites by 586 rows), derived once in the specification. The
       floorplan check compares it and still reports utilization.
     - ``check-floorplan``, ``check-floorplan-eco``, sign-off goal
       ``die_area_um2``
     - closed
   * - RV-4
     - ``dr9_slow`` compared the append rate with 32/(A + 4) within 5%. The
       loop is A + 3 (252 cycles a segment at A = 60), A + 4 gives 256, so
       one more cycle in either credit loop passed.
     - medium
     - In the testbench. Each loop is checked against 64/(L + 3) and
       32/(A + 3) tightly enough that one extra cycle fails, and was seen to
       fail on a copy of the RTL with one more cycle in each loop.
     - ``dr9_slow``
     - closed
   * - RV-5
     - A bad-CRC tail leaves a segment's marker waiting, and another segment's
       stale last record is a map miss in the compare stage. Both ends claim
       one output slot. If the waiting marker wins, the other segment's end is
       lost, and in the model an output credit leaks with it.
     - high
     - In the design. A waiting marker never takes the slot of a segment's last
       record.
     - ``validity.m`` switch ``WAITING_MARKER_TAKES_END_SLOT``, ``errors``
     - closed
   * - RV-6
     - Under ``rl`` back-pressure with the queue full, a stale last record's
       credit comes back at its decision, but its marker takes a queue place.
       A live response accepted next has no place.
     - medium
     - In the design. The stale last record's place passes to its marker and
       is freed when the marker leaves.
     - ``validity.m`` switch ``STALE_END_RETURNS_CREDIT``, ``backpressure``
     - closed
   * - RV-7
     - The waiting marker was described as for segments whose last records had
       a bad CRC. With a tail of 3 bad records at L = 60 the end still rides on
       the last lookup, and a design built on the prose sends two ends.
     - medium
     - In the specification. An end-pending bit for each parity, and a marker
       waits only when the last record is taken with no lookup of its parity
       undecided.
     - ``errors``, ``validity.m``
     - closed
   * - RV-8
     - The first record of a segment waited for its predecessor's marker to be
       queued. A segment of 128 live records sends no marker.
     - medium
     - In the specification and the design. It waits for the segment end,
       marker or end entry.
     - ``workload`` all-live phase
     - closed
   * - RV-9
     - Bit 88 was described as set on a segment's last entry, which a segment
       that ends with a marker has too.
     - low
     - Wording. Bit 88 is set only on the entry that ends its segment.
     - ``doc/interface.rst``
     - closed
   * - RV-10
     - Stale wording: a CRC error counted in its segment's marker, and the
       segment number of both kinds of end placed in the old PPA.
     - low
     - Wording corrected.
     - ``doc/interface.rst``
     - closed
   * - RV-11
     - A leaf skips a short segment that has no run j, and its pointers then aim
       at the segment after it, in the buffer that still holds the segment
       before. ``run_written`` is a count per buffer, so words 120 to 123 of
       the old segment read as written and leave a second time under the new
       segment's number.
     - high
     - In the specification, as built. The tree keeps the segment each buffer
       holds (with a phase bit), and a pointer reads only while the buffer
       holds its own segment and ``run_written`` exceeds the address.
     - ``dr1_short`` (short segments at L = 60), the sorter's read-during-write
       assertion, ``make merge-test`` order checks
     - closed
   * - RV-12
     - Reversed keys, where run 15 holds the smallest keys and run 0 the
       largest. At each segment boundary run 0's reads for the next segment and
       run 15's reads of words still being written need the one read port in
       the same cycles, with lowest leaf first run 15 waits 3 cycles, and the
       claim of 127 cycles for every segment whatever the keys fails.
     - medium
     - In the design and the specification. A first tree (one queue a leaf,
       R11) still lost cycles with all 8 smallest keys in one run and with a
       new pattern every segment. The built tree has a lane of four words a
       buffer in each leaf, lets the sorter write a run into any place already
       read, and holds each segment's first word for its record count plus 6
       cycles: every full segment takes 128 cycles with a start-up delay of
       137.
     - ``make merge-test`` (all six patterns, seeds 1 to 5), ``workload``
       (GC 128), ``runs/r16_merge_tree_places.rst``
     - closed
   * - RV-13
     - A segment of 121 records has a run 15 of one word. A run pointer that
       reads words 1 to 7 waits for word 121, which is never written, and the
       buffer is never released.
     - low
     - In the specification, as built. The run pointer stops at the run's last
       word and passes a run of one word without a read.
     - ``dr1_short`` (short segments)
     - closed
   * - RV-14
     - The size figures of the floorplan (29,091 registers, leaf queues as the
       main cause) described release 1.0.
     - low
     - Size table and outline derived again from the synthesis of release 1.1
       (R11).
     - ``runs/r11_merge_tree.rst``
     - closed

   * - RV-15
     - A fresh clone of main holds no tag ``v1.0``, though the README said the
       release was tagged.
     - low
     - In the README. Each release is named by its commit (release 1.0 is
       74478b3), with how to build it, and no tag is claimed.
     - ``README.rst``
     - closed
   * - RV-16
     - The ECO's replacement of banned cells had never replaced a cell, since
       the frozen flow then avoided all 26 banned kinds (until release 1.1).
     - medium
     - In the flow. ``make eco-ban-test`` runs the ECO on the frozen database
       with a test ban of kinds the design uses, in its own folder. With
       BUFx4_ASAP7_75t_R and SDFHx1_ASAP7_75t_L it replaced all 322
       instances, the netlist was proved equivalent to the RTL and timing met.
     - ``runs/r13_test_ban.rst`` (outside CI)
     - closed
   * - RV-17
     - At FF the flow read hold 4 ps better than sign-off on input-port paths
       (+6.3 against +2.1 ps in R8), because the port budgets' reference
       register was picked once on placement estimates, so the 5 ps margin was
       not a real one.
     - medium
     - In the flow. The routing stage reads the constraints again after each
       change of parasitics, and the routed database gets one hold round on
       extracted wires (the ECO stage with the kit's own rules). On release
       1.1 the worst hold at FF is +5.1 ps in the flow and +4.6 ps at
       sign-off; input-port paths agree within 0.35 ps, other paths within
       1.2 ps, the rest being the two extractions' difference.
     - ``runs/r12_release_1_1.rst``
     - closed
   * - RV-18
     - ``protocol.m`` still sent every segment end as a separate marker, and
       ``validity.m`` had neither the waiting marker's patience nor the split
       of the end counts over R+3 and R+4.
     - medium
     - In the models. Both follow the ``rl`` format of 1.0; the hazard table
       moved to ``hazard.m`` to keep each run under five minutes. Six new
       switches, among them ``ERASE_ON_END_ENTRY``, ``END_COUNT_SKIPS_LAST``
       and ``GAP_WHILE_GAP_COMING``. ``ACK_WAITS_ON_RSP`` now needs one hazard
       entry to deadlock (DR-13), since no separate marker fills ``rl``.
     - ``make model`` (all 15 switches bring back their counterexample)
     - closed
   * - RV-19
     - The opening rule names "the segment two back in that buffer", and the
       same words are used for the segment whose runs free the places; read as
       segment n-2 of the one opening, no place is ever reused early.
     - low
     - In the specification: a segment opens a buffer once the segment last
       held in the same buffer and phase (four back) is read; places are freed
       run by run by the segment two back.
     - ``make merge-test`` (the sorter is never held: 128 cycles a segment)
     - closed
   * - RV-20
     - Back-to-back segments of one record: an opening decided before the tree
       has counted the previous one lets a fifth segment open, two segments
       share a 2-bit tag and the segment queue overflows.
     - high
     - In the design. After any opening the sorter opens no segment for 5
       cycles, until the tree's count of open segments (at most three, the
       segment queue popped with each segment's last word) includes it.
     - ``dr1_short`` (failed with a hang before the fix), the tree's assertion
       on the segment queue
     - closed
   * - RV-21
     - A lane that skips a segment without its run comes back to the phase of
       the segment it has just read, which other lanes may still be reading,
       and reads its run a second time.
     - high
     - In the design. A lane reads a segment only while its own done mark for
       that segment is clear.
     - ``dr1_short`` (sent records out of order before the fix)
     - closed
   * - RV-22
     - The writer may now wait at any run for a free place, and the sorter's
       stages must hold their words meanwhile.
     - medium
     - As built: the writer's wait holds the network and the stages behind it,
       as the wait for a buffer did before. No free place is missing in steady
       state.
     - ``make merge-test`` order and count checks, ``backpressure``, ``random``
     - closed
   * - RV-23
     - Fewest words first lets lanes of the next segment win the port from
       lanes feeding the current one; the port's request, choice and place
       look-up are one combinational path to the macro's address pins.
     - medium
     - None in the design. The test measures 128 cycles a segment for every
       pattern; the path to the address pins is timed by sign-off.
     - ``make merge-test``, sign-off ``slack`` (R17)
     - closed
   * - RV-24
     - A fixed hold of 134 cycles on every segment makes a stream of short
       segments slow and breaks the start of a one-record segment.
     - medium
     - In the design: the hold is the segment's record count plus 6 cycles (7
       for one record). A fixed hold failed ``dr7_crossing``, which expects a
       one-record segment's end within 80 cycles.
     - ``dr7_crossing``, ``dr1_short``
     - closed
   * - RV-25
     - A run of one word (8m+1 records) frees its place with the read of word
       0, which the next run written there starts with: a read and a write of
       one address in one cycle.
     - medium
     - As built: the free mark is registered, the sorter's place map takes it a
       cycle later and the write port is registered, so the write comes three
       cycles after the read.
     - the sorter's read-during-write assertion, ``dr1_short``
     - closed
   * - RV-26
     - Pad words of a short run are not written, so a reused place still holds
       the old run there; a lane that reads 8 words sends stale records. A real
       record with LBA all ones sorts after the pads.
     - medium
     - As built: a lane stops at the run's last word from the segment count,
       and the sort key is {LBA, slot}, where a pad takes a lane above every
       record of its group, so a real record of LBA all ones sorts ahead of
       the pads and is written.
     - ``dr1_short``; ``make merge-test`` run ``short`` (8,727 all-ones
       records out once each, 566 of them in a padded last group, no pad out;
       fails with the slot taken out of the key)
     - closed
   * - RV-27
     - A merge node with a side that has no run in the segment could take a
       word of the next segment from that side.
     - low
     - In the specification, as built since release 1.0: a token carries its
       segment's last run index, and a node whose upper side has no run takes
       the lower side only.
     - ``dr1_short``, ``make merge-test``
     - closed
   * - RV-28
     - The stages listed for the earliest start give W+128, not W+127, and the
       start-up delay was never defined.
     - low
     - In the specification: the delay is counted from the cycle of
       ``run_start`` at the sorter to the first word at the tree's output, as
       ``make merge-test`` measures it.
     - ``make merge-test`` delay check
     - closed
   * - RV-29
     - The claim of 137 cycles for every segment rests on full-rate input, full
       segments and the output always ready, from segment 8 on.
     - low
     - In the specification: the claim is stated for those conditions, as
       measured.
     - ``make merge-test``
     - closed
   * - RV-30
     - A single hold timer restarted by each ``run_start``, or one that wraps
       during a long stall, holds a segment a second time.
     - low
     - As built: one 8-bit timer for each of the four segment tags, which stops
       at 255.
     - ``backpressure``, ``make merge-test`` with 30% back-pressure
     - closed
   * - RV-31
     - The unit test has no short segments and no resets, and its
       back-pressure run was described as checking the order only.
     - medium
     - In the unit test. The back-pressure run already compared every word
       with the reference; runs ``short`` (2,000 segments of 1 to 128
       records) and ``resets`` (48 core resets at six kinds of point, under
       back-pressure) were added, each checking every word.
     - ``make merge-test`` (9 runs, seed 1, commit 96ccabb), ``dr1_short``,
       ``dr5_core_reset``, ``backpressure``
     - closed
   * - RV-32
     - Core reset in mid-segment must clear the place map, the segment states,
       the hold timers and the flops between sorter and tree together.
     - medium
     - As built: every one of them has the core reset.
     - ``dr5_core_reset``, ``resets``
     - closed
   * - RV-33
     - The size figures, the outline derived from R11 and the sign-off figures
       of R12 describe a netlist without the lanes.
     - medium
     - Size table and outline derived again from R16's netlist (252.828 x
       157.680 um at 52%); release 1.1 signed off again (R17, R19).
     - ``runs/r17_release_1_1.rst``, ``runs/r19_signoff_1_1.rst``
     - closed
   * - RV-34
     - The RTL freeze list lacks this change, "two segments in flight" no
       longer holds, and "place" names both a run-buffer region and a queue
       entry.
     - low
     - In the specification: a freeze entry, three segments open at most, and
       "place" kept for the run-buffer region.
     - the specification
     - closed
