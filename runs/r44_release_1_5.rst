R44 to R54: release 1.5, metal revision A1
==========================================

Release 1.5 adds the block's first metal revision, A1, on the spare cells of
release 1.4's ECO layout, and gives the four mutants that survived release 1.4
a test each. Release 1.4's two layouts are revision A0. A1 adds the APB error
response (``apb_pslverr``) and the revision in ID's low byte (0x50324C02). Its
RTL and bench are A0's with the patches ``eco/a1_rtl.patch`` and
``eco/a1_tb.patch`` applied to copies in the build, and its layout is made by
``make a1`` (``flow/a1.tcl``) on A0's routed ECO database.

Runs
----

* R44: ``make a1`` from an empty build folder on 7810470, at ``THREADS=4``.
  Synthesis, the frozen layout, its closure round, the ECO and A1 took under
  20 minutes. The frozen design's and the ECO's DEF and netlists are byte for
  byte those of R41 and R42, so A0's layouts are release 1.4's. A1 was then a
  first patch of 24 gates that took the APB inputs straight from their ports.
* R45: ``signoff run signoff/p2l_engine_a1.toml --only
  corners,parasitics,slack`` on R44's A1: PASS, setup +62.6 ps at SS.
* ``make signoff SIGNOFF_FLAGS=--record`` on 40ba0fb, the three levels side by
  side. The frozen design's run was killed by the kernel's out-of-memory
  killer after 6 minutes (three sign-off runs, the own checks and other jobs
  on 47 GB), and A1's failed ``electrical``::

      fail port_buffers: 13 ports meet logic with no buffer or pad between:
        apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 8 more

  It was stopped. The X check failed on both revisions: the X check's and the
  merge tree's benches did not keep the time of each ``core_clk`` edge that
  the memory models' new clock check reads (fixed in a later commit of the
  tests). The equivalence checks that the failed X check had skipped were run
  alone on the same layouts: EQUIVALENT for the frozen design, the ECO and A1.
* R47: the ECO's run of that call, SIGNOFF PASS, 29 checks passed; every
  layout figure equal to R42's.
* A1 was then mended in three steps, each judged by ``make a1`` (flow
  figures): each APB input meets the patch through a spare buffer of its own
  beside the port's input buffer (taking the inputs after A0's input buffers
  instead rerouted their long nets, and the router moved a scan-enable net to
  clear a short); a route that moves another net's wire is taken back and tried
  with the router's next seed (seed 0 moved 58 nm of ``_026664_``, seed 1
  none); the gates that drive A0's pins are placed first, and A0's small D
  driver of ``prdata[0]`` meets the two data gates through a spare buffer (its
  net had 325 ps of slew at SS against 320 ps).
* R46: the frozen design's ``--record`` run alone on e4f63df: SIGNOFF PASS, 28
  checks passed; every layout figure equal to R41's.
* R48: A1's ``--record`` run alone on e4f63df, with A1's own checks: SIGNOFF
  PASS, 29 checks passed. Hold at SS was +24.3 ps against R42's +26.1 ps, 0.8
  ps past the 1 ps that A1 may lose. The worst path is an input,
  ``mc_ack_data[27]`` into ``u_hazard.ack_lba[27]``, unchanged, whose input
  delay counts from the registers' mean clock arrival (``at_mean_arrival``);
  that reference arrived 1.8 ps earlier in A1 (0.2988 against 0.3006 ns at
  the launching register), so the path lost 1.8 ps with no change of its own.
* R49: ``signoff run signoff/p2l_engine_a1.toml --only
  corners,parasitics,slack,electrical`` after a spare BUFx2 was put before
  ``u_hazard.ack_lba[27]`` (commit f8e0f08): PASS; hold at SS +26.9 ps, at FF
  +9.4 ps, setup at SS +62.6 ps. The record of R48 stands for A1, since
  the release bars compare within 2% of the period.
* R50: ``make signoff SIGNOFF_FLAGS=--release`` on 4350714, the three levels
  side by side on R44's build with A1 of R49. The project's own checks passed
  on all three layouts (floorplan, cells, the X check of both revisions,
  equivalence of each routed netlist with its revision's RTL: EQUIVALENT three
  times, scan shift 24 of 24 on each netlist). The kernel's out-of-memory
  killer then stopped the ECO's run after 18 minutes, and, when the ECO's
  release run was started again beside the other two, all three runs. No
  release verdict came from R50. The whole sign-off now starts A1's run only
  when the frozen design's has ended (commit of the Makefile after R50).
* R51: ``signoff run signoff/p2l_engine_a1.toml --release`` alone on the
  same build, 41 minutes at ``-j 6``::

      SIGNOFF PASS p2l_engine_a1: 30 passed; not applicable: antenna, rebuilt,
        levels, faults
      PASS  record       19 of 19 items passed
      frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
        nets_rerouted 66
      power 73.33 mW, setup at SS +62.6 ps, hold at SS +26.9 ps, at FF +9.4 ps
      mutants 29 of 30 caught (survivor 28), control 19 of 20 (survivor 110)

* R52: ``make signoff SIGNOFF_FLAGS=--release`` on 11b8759, with the new
  order (frozen design and ECO side by side, A1 after the frozen design). It
  was stopped after 40 minutes, before A1's run began and with no verdict, so
  that the whole sign-off could be taken in the order record, then release,
  each in one call, with A1's bench of be5c94f (all 13 registers read back
  after every refused transfer, below).
* R53: ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on be5c94f, on R44's
  build with A1 of R49. SIGNOFF PASS at all three levels, and the project's
  own checks passed on all three layouts. The frozen design's and the ECO's
  runs took 63 minutes side by side, A1's 59 minutes after them, two hours in
  all. Memory use, read every ten minutes, stayed at or under 29 GB::

      SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS p2l_engine_eco: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS p2l_engine_a1: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record

  A0's recorded figures came out unchanged in ``runs/signoff.csv``. A1's
  now hold the layout with its hold buffer: hold 9.384 ps (R48: 7.679 ps),
  power 73.331 mW (73.3304), setup 62.600 ps (62.617) and wire length
  678,186 um (678,170); the other 13 are unchanged (commit e38c183).
* R54: ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on e38c183, the
  same build. SIGNOFF PASS at all three levels, the record check included,
  and the project's own checks passed on all three layouts again. The frozen
  design's and the ECO's runs took 52 and 50 minutes side by side, A1's 53
  minutes after them, an hour and 45 minutes in all::

      SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
      SIGNOFF PASS p2l_engine_eco: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
      SIGNOFF PASS p2l_engine_a1: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
      PASS  record       19 of 19 items passed          (each level)
      A1 frozen: cells_added 0, cells_removed 0, cells_resized 0,
        cells_moved 0, nets_rerouted 66

  Every figure equals R53's: setup at SS +83.5 / +62.6 / +62.6 ps, hold at
  FF +7.3 / +7.7 / +9.4 ps, power 72.91 / 73.33 / 73.33 mW, mutants 29 of
  30 and control 19 of 20 on each level.

Changed cones
-------------

``make a1-cones`` synthesizes ``p2l_apb_registers`` from both revisions and
compares them with registers paired by name. It lists three points and no
other::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give,
      3 compare points seem to differ and 0 are not decided
    pslverr
    prdata[0]$_SDFFE_PP0P_:data
    prdata[1]$_SDFFE_PP0P_:data

The same comparison on the whole design stops at the first difference
(``apb_pslverr``), so it is made on the one module that the patch changes.
With both revisions' sources the same, it fails.

The patch (``eco/a1_patch.v``) takes A0's data inputs of ``prdata[1:0]``, the
APB input ports and ``apb_pready`` ahead of its output buffer as inputs, and
was mapped onto the spare kinds by hand: 40 gates. An AOI21 with both A inputs
on one net serves as a NOR2, and an OAI21 so as a NAND2, since a group has one
NAND2 and one NOR2. Each APB input meets the patch through a spare buffer of
its own beside the port's own input buffer, ``apb_pslverr`` is driven through a
spare BUFx4, and A0's small D driver of ``prdata[0]`` meets the two data gates
through a spare BUFx2. One more spare BUFx2 repairs hold at SS on an input
path of the hazard table (R48, R49). Its correctness rests on equivalence: A1's routed
netlist is proved equal to A1's RTL (``make equiv-a1`` and sign-off's equiv
and rtl), and A0's ECO netlist against A1's RTL fails.

=============  =====  ==============================================
Kind           Gates  Use
=============  =====  ==============================================
BUFx2          9      APB inputs, old D of ``prdata[0]``, hold
BUFx4          7      APB inputs, ``apb_pslverr``
NOR2x1         4      address bits zero
AOI21x1        4      address bits zero, error, ID read load
NAND2x1        4      address decode, access cycle
OAI21x1        3      read load, word 0, ID word
INVx2          4      write, access, word decode
AO22x1         4      decode terms, ``prdata[0]`` and ``prdata[1]``
XOR2x1         1      word 1 or 2 (CTRL, ERR)
=============  =====  ==============================================

The gates that drive A0's pins (the two data gates and the output buffer)
take the free spare of their kind nearest to those pins first; the rest
follow in topological order, each on the free spare of its kind nearest to
the centroid of what it connects. Nine groups of the 73 are used, eight by
the APB pins on the north edge and the two rows below them, and 04_02 for the
hold buffer by the hazard table; 836 spares are left.

=====  =====  ====================  ==============================================
Group  Gates  From nearest APB pin  Patch gates
=====  =====  ====================  ==============================================
03_06  5      13.2 to 14.3 um       input buffers (2), NOR2, INV, NAND2
04_06  6      12.3 to 13.3 um       input buffers (2), NAND2, INV, OAI21, AOI21
05_06  6      12.5 to 13.6 um       ``prdata[0]`` AO22, old D buffer, input
                                    buffer, NOR2, OAI21, INV
06_06  3      13.1 to 13.3 um       output BUFx4, ``prdata[1]`` AO22, input
                                    buffer
03_05  4      34.7 to 35.6 um       input buffers (2), NOR2, AOI21 (error)
04_05  8      34.4 to 35.2 um       input buffers (2), NOR2, AOI21, NAND2, INV,
                                    AO22, OAI21
05_05  5      34.7 to 35.5 um       input buffers (2), AOI21, AO22, NAND2
04_04  2      57.1 to 57.3 um       input buffer, XOR2
04_02  1      101.1 um              hold buffer of ``u_hazard.ack_lba[27]``
=====  =====  ====================  ==============================================

One gate is cut off: A0's constant driver of ``apb_pslverr``
(``_123075_``, HB1xp67), which stays in place with its output open.

Layout and frozen comparison
----------------------------

The stage lifts dont_touch from the used spares and their tie nets, reconnects
them, destroys the wiring of every net whose pins changed and routes those
nets again (incremental global route, then detailed route); every other net
keeps its wiring. A route that moves another net's wire is taken back and
tried again with the router's next seed, up to four tries. No cell was added,
removed, resized or moved, and the router left no violation. The DEF
comparison (``flow/a1_compare.py``, ``build/a1/reports/nets.rpt``) on the
layout of R49 and R51::

    nets in build/eco/eco.def: 93239, in build/a1/a1.def: 93278
    nets whose pins differ: 66
    nets whose wiring differs: 66
    nets routed again by the stage: 66
    nets with other pins but not routed again: 0
    nets routed again with the same pins: 0
    nets with other wiring but the same pins: 0

The 66 nets are the 39 new nets of the patch, ``apb_pslverr``, the 13 APB
input nets that gained a spare buffer, ``net3036`` (``apb_pready`` on its way
to its output buffer), A0's data inputs of ``prdata[0]``, ``prdata[1]`` and
``u_hazard.ack_lba[27]``, and the tie nets of the nine groups used.

Layers whose shapes differ from A0's GDS (``flow/gds_layers.py``, by XOR a
layer): M2 to M7 and V1 to V6. V0, M1, V7, M8, V8, M9 and every base layer
are the same.

Sign-off's frozen check against A0's ECO DEF passed in R48, on the layout before
the hold buffer (keeps ports, pins, pin order, outline, clock tree, base
layers and V7 to M9): no cell added, removed, resized or moved. R51 on the
final layout: cells added, removed, resized and moved 0, nets rerouted 66.

Timing
------

The error response's paths from the APB inputs have 1.0 ns between the 2.0 ns
input and output budgets. Flow figures of the layout of R49 and R51 (updated
extraction rules), every input to ``apb_pslverr``:

======  ========================  ======  ============
Corner  Worst start               Slack   Path delay
======  ========================  ======  ============
SS      ``apb_paddr[4]``          +396.2  544.3 ps
FF      ``apb_paddr[4]``          +702.8
======  ========================  ======  ============

The worst path at SS passes seven gates in four groups: the input buffer
(06_06), NOR2 (05_06), AO22 and NAND2 (05_05), AO22 (04_05), AOI21 (03_05) and
the output BUFx4 (06_06)::

    apb_paddr[4] (in)                         2207.8
    spare_06_06_buf0/Y (BUFx2_ASAP7_75t_R)    2275.0
    spare_05_06_nor2/Y (NOR2x1_ASAP7_75t_R)   2367.2
    spare_05_05_mux2/Y (AO22x1_ASAP7_75t_R)   2435.1
    spare_05_05_nand2/Y (NAND2x1_ASAP7_75t_R) 2471.6
    spare_04_05_mux2/Y (AO22x1_ASAP7_75t_R)   2535.3
    spare_03_05_aoi21/Y (AOI21x1_ASAP7_75t_R) 2628.3
    spare_06_06_buf1/Y (BUFx4_ASAP7_75t_R)    2730.9
    apb_pslverr (out)                         2735.2
    data required time                        3131.4
    slack (MET)                               +396.2


Tests for the surviving mutants
-------------------------------

Release 1.4 caught 26 of 30 mutants. Tests were added to A0's bench, which the
A1 patch inherits:

* 7 (core reset of snapshot word 6 stuck): the ``resets`` run sweeps 16 core
  resets across the snapshot crossing's phases and requires a shadow copy read
  during the reset to hold either the counts from before it or zeros in both
  VICTIMS and CRC_ERRORS. With the mutant the copy read at +9 ns holds VICTIMS
  0 and CRC_ERRORS 1.
* 17 (first stage of the CTRL acknowledgment synchronizer inverted): the
  handshake then runs free, and at a ``core_clk`` period of 1.1 times the APB
  period a toggle falls between two core samples and later CTRL writes never
  reach the core. ``dr7_crossing`` has a third pass of 20 trials at that
  ratio.
* 20 (a macro gate's clock inverted): each memory model checks that every
  rising edge of its clock pins comes at a rising edge of ``core_clk``, whose
  time the bench keeps in a small package, so the check works on RTL and flat
  netlists alike.
* 28 (bit 3 of the run count of a tag stuck): no test. The stuck bit gates only
  the buffer-0 write of ``tag_runs`` into tag 3. The sorter's write buffer
  resets to 1 and toggles on every segment, and ``next_tag`` counts starts
  modulo 4, so buffer 0 only ever writes tags 0 and 2 (the design's assertion
  ``start_q[0] |-> !next_tag[0]`` holds in all twelve runs). The mutant check's
  proof that no output changes ran out of time, so it stays a survivor, listed
  as a miss.


A1's bench
----------

``eco/a1_tb.patch`` changes the ID, replaces the check that ``apb_pslverr`` is
always low by the A1 rule at every APB clock edge of every run (setup cycle,
idle, reset and ``apb_pready`` low included), and extends the ``errors`` run:

* a sweep of all 1,024 word addresses, each read and then written back to
  back, with ``apb_pslverr`` and ``apb_prdata`` checked at the access cycle.
  All 13 registers are read back after every refused transfer (the read and
  the write of a word with no register, and the write to ID or a counter) and
  after every write to CTRL or ERR. The first read of each readback is the
  swept word's own register, or for a word with no register the counter
  ``word % 10``, because the snapshot crossing refreshes the shadow counters
  continuously, so a stray write to a counter is restored within a few APB
  cycles and only that first read is sure to see it;
* 16 refused transfers back to back through an APB reset, at least one of
  them held in its access cycle with ``apb_pready`` low.

The full readback takes the ``errors`` run from 73,616 to 296,026 core cycles,
so the bench's watchdog is 400,000 cycles for that run and stays at 200,000
for the others. From ``make bench-a1 THREADS=3`` (figures from
``build/a1/tb/errors.log``):

=====================================  ==================  ===================
``errors`` run                         Before              After
=====================================  ==================  ===================
Reads after a word with no register    4, after the write  13 after the read,
                                                           13 after the write
Simulated time                         74 us               296 us
Core cycles                            73,616              296,026
Wall time                              3.6 s               8.2 s and 11.5 s
=====================================  ==================  ===================

The two wall times after the change are two runs on a loaded machine. All 12
runs pass, and ``make bench`` (A0) passes all 12 with ``tb/`` unchanged.

The patched bench fails on A0's RTL in all 12 runs, every run on the ID, and
the ``errors`` run also on ``apb_pslverr`` (for example ``apb_pslverr 0 with
psel 1, penable 1, pready 1, pwrite 0, paddr 0x00c``). The bench before this
change was also seen to fail on two faults of the A1 RTL made for the purpose,
``apb_pready`` or ``apb_psel`` left out of the decode, which were not run
again. Three more faults were made in copies of the A1 RTL, each a refused
write that loads ``apb_pwdata`` into one counter's shadow, and the ``errors``
run was run on them with the bench before and after this change:

===========================================  ================  ===============
Fault                                        Before            After
===========================================  ================  ===============
Word 0x3FF, counter 3 (read first after it)  pass (missed)     fail
Every word with no register, counter 0       pass (missed)     fail
Word 0x3FF, counter 0 (read fifth after it)  pass (missed)     pass (missed)
===========================================  ================  ===============

The first fault fails with ``APB read 0x01c returned 86593b7f, expected
000000c6`` at cycle 292,269, the second first at cycle 6,414 on ``0x010``.
The third is restored by a snapshot before its counter is read, so a stray
write to a counter other than the first one read after a given word is not
caught there.

Sign-off's gate simulation ran the longer ``errors`` run in R53 on A1's
synthesized and routed netlists, from each of its four starting states: every
run passed, in 15 to 19 s on the synthesized netlist and 477 to 494 s on the
routed one (296 us simulated). The whole gatesim check took 3,388 s at
``-j 4`` (R51, with the shorter run at ``-j 6``: 2,235 s).

Not run or open
---------------

* Mutant 28 survives, as above.
* A stray write that corrupts a counter's shadow is caught only when that
  counter is the first one read back, because the next snapshot restores it.
* The patch was mapped by hand, not by synthesis onto the spare kinds.

Before and after
----------------

A1 against A0's ECO, sign-off figures (R42 and R47 are equal):

===============================  ==============  ==============
Figure                           ECO (R47)       A1 (R51)
===============================  ==============  ==============
Setup at SS, func                +62.6 ps        +62.6 ps
Hold at SS                       +26.1 ps        +26.9 ps
Hold at FF                       +7.7 ps         +9.4 ps
Power, workload at TT            73.33 mW        73.33 mW
Clock skew                       28.4 ps         28.2 ps
Port register skew, max          10.3 ps         10.3 ps
Static IR drop                   1.17% / 2.09%   1.17% / 2.09%
GC and append throughput         128 / 128       128 / 128
Placed cells                     92,705          92,705
Die area                         39,865.9 um2    39,865.9 um2
Mutants caught, all / control    29/30, 19/20    29/30, 19/20
===============================  ==============  ==============

Mutants by number: 7 caught by ``resets``, 17 by ``dr7_crossing``, 20 by the
memory models' clock check, on both revisions; 28 and control mutant 110
survive on all three levels (R46 to R48, R51). Release 1.4 caught 26 of 30.
