R32 to R43: release 1.4, scan chains in the order of the clock tree
===================================================================

Release 1.4 keeps the function, outline, pins, macro placement, macro clock
gating, spare cells and every target of release 1.3, and the locked testbench
unchanged. It changes the layout flow only:

* the clock tree step orders the scan chains again once the tree stands, by a
  walk of the tree (``flow/scan_reorder.tcl``, see the specification's section
  "Design for test");
* the hold repair margin at FF is 10 ps in the clock tree and routing stages,
  as DR-6 planned (5 ps in releases 1.0 to 1.3); the ECO keeps 5 ps;
* the clock tree builds its register leaves from BUFx3 and BUFx4f only;
* the routed round of the frozen flow and the ECO give each input whose hold
  at SS is under 15 ps a buffer before the register input at the end of its
  worst path;
* the ECO adds a second setup repair, limited to threshold swaps, to 45 ps at
  SS in the flow;
* the GDS and the picture are rebuilt whenever the database is;
* the default thread count is 4, the count the release is signed at, so that
  ``make signoff`` with no arguments rebuilds the signed layout.

The ECO is rebuilt on this base with the same script as in release 1.3.

Runs
----

* R32: ``make hold-trace`` (``flow/hold_trace.tcl``) on R29's routed frozen
  database, at FF in mode func; the trace is below.
* R33 and R34: trial builds of the reorder. R33 joined each chain's ends to
  fixed pins before the 2-opt pass: 4,706 hold buffers, 83 on scan-in paths,
  80,875 um of scan wire. R34, with free ends, became the build of R35.
* R35 and R36: ``make signoff SIGNOFF_FLAGS=--record`` on 0626dfa, frozen
  design and ECO: SIGNOFF PASS for both, and the project's own checks passed
  on both layouts. Two targets of release 1.4 were missed: power on the
  workload at TT 73.75 and 74.17 mW (release 1.3: 73.52 and 73.95 mW), and
  hold at SS +8.2 and +12.9 ps (release 1.3: +10.6 and +13.9 ps).
* R37: ``--release`` on R35's build, stopped before its end; R35 and R36
  were then replaced.
* R38: trials on R35's placement, each with its own build folder, judged by
  ``signoff run --only power`` and ``--only slack`` on the routed frozen
  design (below).
* R39: ``make signoff SIGNOFF_FLAGS=--record`` on a647e10, stopped after
  about 20 minutes: ``lvs`` failed on ``gds/wires`` and ``gds/cells``, since the GDS
  was that of R35's layout. The rule for the DEF has no recipe of its own, so
  in the one make call that rebuilt the database from the clock tree stage on,
  make took the DEF for old and kept the GDS. Fixed in fa0f464: the GDS and the
  picture depend on the database too. The checks that had finished on the new
  layout passed (size, structure, design, placement, crossings, grid, equiv,
  electrical, parasitics, slack, corners, power), and so had the project's
  floorplan, cell, equivalence and scan shift checks on both layouts.
* R40: ``make signoff SIGNOFF_FLAGS=--record`` on fa0f464 (the layout of
  a647e10, GDS rebuilt), stopped after 47 minutes: the ECO's setup at SS was
  +53.5 ps at sign-off, under the +60 ps that release 1.4 keeps on both
  levels. Its worst path runs from a merge tree register
  (``u_merge.seg_loaded[3]``, an SLVT flop that the ECO swaps to LVT) through
  three hold buffers into the run buffer's read address into
  ``u_sorter.u_run1.u_macro/raddr_in[3]``; the flow's ECO report read +36.9
  ps. Every check that had finished passed on both configurations (frozen
  design: lock, size, design, structure, placement, crossings, grid, lvs,
  equiv, bench, parasitics, electrical, slack, corners, coverage, rtl, power;
  the ECO also frozen and ir). Fixed in 449854b: the ECO runs a second setup
  repair, limited to threshold swaps, to 45 ps at SS in the flow (trial h
  below).
* R41 and R42: ``make signoff SIGNOFF_FLAGS=--record`` on 449854b, frozen
  design and ECO, built at ``THREADS=4``, 71 minutes::

      SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS p2l_engine_eco: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record
      power          72.91 mW (ECO 73.33 mW) on test=workload, TT
      mutants        26 of 30 caught; control 19 of 20 caught

  The project's own checks passed on both layouts: floorplan with the spares
  and the 8 chains on the placed and the routed design, cells, the X check,
  equivalence of the routed netlist (EQUIVALENT), and the scan shift through
  all 8 chains of each netlist (24 of 24). ``runs/signoff.csv`` recorded
  (73139d4). ``make hold-trace`` on the same layout: 5,352 hold buffers, 58
  on scan-in paths.
* R43: ``make signoff SIGNOFF_FLAGS=--release`` on the same build, commit
  73139d4 (the record in ``runs/signoff.csv``), 65 minutes::

      SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
      SIGNOFF PASS p2l_engine_eco: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
      PASS  record       19 of 19 items passed (each configuration)

  The project's own checks passed again on both layouts (floorplan, cells,
  X check, equivalence, 24 of 24 scan shift cases on each netlist).

Trace of release 1.3's hold buffers (R32)
-----------------------------------------

``make hold-trace`` classes every hold buffer of the routed netlist (a cell
named ``hold*`` by the repair) by the loads it reaches through buffers: a scan
input (SI) makes it scan-in, a macro pin macro input, an output port output
port; a buffer whose source is an input port is input port, and the rest are
functional. For each scan link (the QN of one flop to the SI of the next) it
reads the clock gate and the leaf buffer of both flops, and the difference of
their clock arrivals at FF.

===================  ===============  ===============  ==================
Hold buffers         R25 (1.2)        R29 (1.3)        R41 (1.4)
===================  ===============  ===============  ==================
scan-in              5,114            9,250            58
macro input          1,500            1,267            1,598
input port           491              387              547
output port          0                0                0
functional           679              965              3,149
all                  7,784            11,869           5,352
===================  ===============  ===============  ==================

The scan-in buffers of R29 by the relation of the two flops they join:

===================================  ========  ==============  ============
Scan links, R29                      Links     Links repaired  Hold buffers
===================================  ========  ==============  ============
same leaf buffer                     10,494    0               0
same clock gate, different leaves    2,247     96              108
different clock gates (or one free)  13,638    7,771           9,135
===================================  ========  ==============  ============

So 9,135 of the 9,250 scan-in hold buffers join flops under different clock
gates, 108 join flops on different leaves of one gate, and none joins two flops
of one leaf; the other 7 scan-in buffers were not matched to a link by the
trace (its links sum to 9,243 buffers). R25 had
12,551 links across gates (4,526 repaired, 5,018 buffers), 2,642 between
leaves of one gate (77, 86) and 11,186 inside one leaf (0). Of R29's links,
13,932 had the capture flop 0 to 5 ps after the launch flop at FF (4,414
buffers) and 1,137 5 to 10 ps after (1,490 buffers): a QN-to-SI path of a
neighbour is about as short as a path gets, so a few picoseconds of skew across
two branches of the tree, with the derates on both, take a buffer.

Clock skew from release 1.2 to 1.3
----------------------------------

Clock skew over all registers rose from 23.3 ps (R25) to 36.0 ps (R29). Read
from the two layouts:

* R29's register tree is larger: 2,934 buffers against 2,588, 8 levels
  against 7, 73.8 mm of estimated tree wire against 59.4 mm (routed clock wire
  75.1 against 60.4 mm). The arrival spread over the leaves at FF is 37.7 ps
  against 23.1 ps, and the early and the late leaves are both free-running
  and gated ones.
* The leaves that take a macro clock gate (nine upsized to BUFx6f in R29) and
  the upsized leaves are not among the earliest or the latest; with them set
  aside the spread is the same. The macro gates on leaves and the upsizing are
  not the cause.
* The tree builder's result follows the placement. Built again in R38 on
  R29's placement and on R35's with the same options, the trees came out with
  17.7 and 12.8 ps of estimated skew, 2,310 and 2,262 leaves, and their
  free-running leaves mostly BUFx3 (233 of 337) and mostly BUFx6f (250 of
  277). Release 1.3's synthesis netlist (339 more cells for the gate wrappers)
  gave a different placement, and the tree differed with it.

Nothing in the clock tree step was found to cause the rise, so no change in
the step is aimed at skew. Release 1.4 has 29.0 ps of clock skew (R41),
from its placement and leaf drivers.

Trials on R35's placement (R38)
-------------------------------

R35 missed two targets. ``make power-breakdown`` put R35's clock network at
7.54 mW against R29's 7.32 mW, sequential cells at 12.22 against 12.13 mW,
combinational at 6.12 against 6.16 mW and leakage at 1.49 against 1.53 mW. The
free-running leaves alone took 0.78 mW of internal power against 0.57 mW: 250
of R35's 277 were BUFx6f, with 15.6 registers each, where R29 had 233 BUFx3 of
337, with 12.4. The 7,076 fewer hold buffers saved little, since the scan-in
buffers switch only when their flop's output does. Hold at SS was least on
three inputs, ``mc_ack_data[22]``, ``[31]`` and ``[55]`` into ``u_hazard``
(+10.5, +14.5 and +14.9 ps in the flow's routed round, +8.2 ps at sign-off);
every other input had over 20 ps. An input path starts at the reference
register's early arrival and ends at its register's late arrival, so the 5%
derates act on the whole tree latency, which at SS is about twice that at FF.

Each trial was built from R35's placement in its own folder and judged by
sign-off's ``power`` and ``slack`` checks on the routed frozen design:

====  ==========================================  ==============================================
Run   Change                                      Result
====  ==========================================  ==============================================
a     leaves from BUFx2, BUFx3, BUFx4f only       stopped in the tree stage: a lockup latch on
                                                  a BUFx2 leaf had 64.7 ps of clock-pin slew at
                                                  TT (limit 60)
b     every input's minimum delay 5 ps earlier    routed setup at SS +62.3 ps in the flow
      for the repairs of the tree and global      against +75.6: padding at FF also padded the
      routing stages                              setup-critical ``mc_rsp_data`` inputs
c     at most 12 registers a leaf                 routed setup at SS +51.4 ps and hold at FF
                                                  +4.4 ps in the flow; 94,368 cells
d     leaves from BUFx3 and BUFx4f, with b        power 72.88 mW, clock network 6.57 mW
e     minimum delay 10 ps earlier, in the         3 cells resized, input buffers to delay
      routed round, for the inputs under 15 ps    cells; setup at SS +63.3 ps in the flow
      of hold at SS
f     a BUFx2 before the register input of        3 buffers; hold at SS +20.7 ps, setup at SS
      each input under 15 ps of hold at SS, in    +76.7 ps, hold at FF +8.5 ps at sign-off
      the routed round
g     d's leaves with f (the change taken)        power 72.91 mW, clock network 6.57 mW; setup
                                                  at SS +83.5 ps, hold at SS +22.0 ps, hold
                                                  at FF +7.3 ps at sign-off; no input needed f
h     on g's layout, the ECO with a second        ECO: two cells changed besides the 543 swaps;
      setup repair by threshold swaps to 45 ps    setup at SS +62.6 ps, hold at FF +7.7 ps at
      at SS (taken, after R40)                    sign-off
====  ==========================================  ==============================================

Trial g is the build of R39 to R43: the rebuild from R35's placement on
a647e10 gave the same clock tree stage database, byte for byte, and trial h
the ECO of R42.

Release 1.4 against release 1.3
-------------------------------

Sign-off figures of R29 and R30 (``runs/r28_release_1_3.rst``) and of R41
and R42, with extracted parasitics; the ECOs are timed with the updated
extraction rules. Power by kind is ``make power-breakdown``; hold buffers and
scan wire are ``make hold-trace`` on the frozen layouts (R32 for R29).

==================================  ==============  ==============  ==============  ==============
Figure                              R29, frozen     R30, ECO 1.3    R41, frozen     R42, ECO 1.4
                                    1.3                             1.4
==================================  ==============  ==============  ==============  ==============
Power, workload at TT               73.52 mW        73.95 mW        72.91 mW        73.33 mW
  macro, added by configuration     30.00           30.00           30.00           30.00
  macro, Liberty                    16.39           16.41           16.39           16.41
  clock network                     7.32            7.43            6.57            6.69
  sequential                        12.13           12.17           12.18           12.21
  combinational                     6.16            6.41            6.28            6.54
  leakage                           1.53            1.53            1.49            1.49
Hold buffers (routed netlist)       11,869          n/a             5,352           n/a
  on scan-in paths                  9,250           n/a             58              n/a
Placed cells                        99,384          99,384          92,705          92,705
Cell area                           15,604 um2      15,626 um2      15,119 um2      15,141 um2
Scan wire, flop pin to flop pin     45,672 um       n/a             64,392 um       n/a
Wire, all nets                      664,337 um      664,368 um      676,643 um      676,695 um
Clock skew, all registers           36.0 ps         36.8 ps         29.0 ps         28.4 ps
Port register skew, SS, core_clk    11.4 ps         11.2 ps         7.6 ps          7.3 ps
Clock slew at TT                    43.9 ps         45.7 ps         40.8 ps         41.4 ps
Setup at SS, func / shift           +81.9 / +454.8  +69.6 / +437.8  +83.5 / +429.9  +62.6 / +417.8
Setup at FF, func                   +192.3          +187.8          +197.7          +192.7
Setup at FF, shift                  +751.3          +745.0          +740.6          +736.1
Hold at SS, func / shift            +10.6 / +10.6   +13.9 / +13.9   +22.0 / +22.0   +26.1 / +26.1
Hold at FF, func / shift            +4.9 / +4.9     +5.4 / +5.4     +7.3 / +7.3     +7.7 / +7.7
IR drop, VDD / VSS                  1.17% / 2.09%   1.17% / 2.09%   1.17% / 2.09%   1.17% / 2.09%
ECO changed instances               n/a             533 resized     n/a             545 resized
Mutants caught                      26 of 30        26 of 30        26 of 30        26 of 30
==================================  ==============  ==============  ==============  ==============

Every target of the release is met against release 1.3: hold buffers 5,352
(at most 6,000) and 58 on scan-in paths (at most 1,000), with the 10 ps
margin; setup at SS at least +60 ps on both levels; hold at FF and SS better
than release 1.3's at every corner and in both modes; power 0.61 and 0.62 mW
lower; clock skew 7.0 and 8.4 ps lower; IR drop, port skew, clock slew,
throughput (128 cycles a segment, both GC cases and append), latencies
(assertions), outline, spare count (876) and reach (every cell within 16.6 um
of a group, limit 24 um) unchanged or better, or within their limits. Setup in mode shift at SS is 25 and 20 ps less than in release 1.3
(+429.9 and +417.8 ps at a 10 ns shift clock). The scan wire is 41% longer:
each gate's flops form one path, and they lie among other gates' flops. The
clock network saved more than the longer scan wire cost: sequential power,
which carries the scan outputs' wire, rose by 0.05 mW. Of the 545 ECO changes,
543 are the update's swaps and two are the threshold swaps of the second setup
repair (``INVxp33`` SLVT to ``INVx1`` LVT, ``NOR5xp2`` RVT to LVT).

Worst hold paths
----------------

At FF the three worst hold paths of R41's layout, the same in mode func and
mode shift (``make hold-trace``, one corner and one mode a session), are
inputs into ``u_validity``: ``mc_rsp_data[12]``, ``[10]`` and ``[11]`` into
``response_ppa`` at +5.8, +7.8 and +8.8 ps; the first register-to-register
path follows at +10.3 ps (``u_merge`` lane pointer to ``seg_done``). The
worst one, excerpted::

    launch   reference register u_merge.g_node[13].u_node.b_done/CLK 161.1
             (early arrival), input external delay 0.0
    data     mc_rsp_data[12] -> input10260 (HB2xp67) 38.9 -> D     204.2
    capture  u_validity.response_ppa[12]/CLK                       189.6
             (late arrival), uncertainty 8.0, library hold 0.8     198.4
    slack                                                            5.8

The input launches at the port budget's reference register, at its early
clock arrival, and is captured at a register 28.5 ps later in the late
arrival: the two leaves lie on different branches, and the 5% derates count
on both whole paths. The flow's repairs reach 10 ps at global routing, where
the SDC's reference register is picked on estimated wires; on extracted wires
the reference and the arrivals move by a few picoseconds, and the routed round
pads only what misses its 5 ps margin. So the sign-off hold at FF is set by the
input paths and the extracted reference, not by the repair margin of the tree
and routing stages, which is why ``runs/r05_first_route.rst`` found 10 ps of
margin only 0.9 ps better than 5 ps. Sign-off read +7.3 and +7.7 ps at FF on the same input
(R41, R42).

At SS the least hold is on inputs into ``u_hazard`` (``mc_ack_data[27]`` and
``[55]``, +23.3 and +24.3 ps in the trace), then register paths of ``u_merge``
at +25.1 ps. No input was under the 15 ps of the routed round in R41's build,
so that round added no buffer; on R35's layout it added three (trial f).

Surviving mutants
-----------------

The mutant check of R41 left the same four of the 30 mutants of the whole
design alive as in release 1.3 (numbers 7, 17, 20 and 28), and the same one of
the 20 control mutants (110); ``runs/r28_release_1_3.rst`` describes them.
Number 20, a macro gate's clock inverted, would fail a testbench check of each
macro clock's rising edges against ``core_clk``; the testbench is locked and
has none. They stay listed as misses.

Not checked
-----------

The hold trace classes buffers by name and by the loads they reach; a buffer
that serves a scan input and a functional load counts as scan-in. Macro
timing and power rest on typical-only views and the specification's macro
power, so they are estimates.
