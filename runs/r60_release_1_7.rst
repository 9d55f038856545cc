R60 to R62: release 1.7, revision C0
====================================

Release 1.7 is a new layout from RTL, revision C0. On release 1.6 (B0) an ERR
bit could stay clear after a core reset although its counter had counted
errors since the last clear. The input that shows it:

* UNMATCHED_ACKS counts 6 unmatched acknowledgments, and ERR bit 2 is
  cleared.
* A core reset, then 6 more unmatched acknowledgments in the first cycles
  with ``mc_ack_ready`` high after it.
* UNMATCHED_ACKS reads 6 and ERR reads 0. It should read 0x4, as A0 and A1
  give.

B0's core snapshot register has no reset, and the APB half's first round after
a clear of the handshake only requests. The first copy into the shadow after a
core reset is therefore a snapshot loaded a few ``apb_clk`` cycles after the
core restarts, and it already holds the events counted since the reset.
``error_set`` compared it with the shadow and saw no change when the new count
equalled the old one. The cause is the same for all four error counters.
A0 and A1 cleared the snapshot register in the reset, so their first copy was
always 0.

The repair (df2b236): the APB half keeps a flag, ``core_restarted``, that a
clear of the handshake without an APB reset sets and the next copy clears. At
that copy ``error_set`` is also true for every error counter whose shadow is
not zero. B0's three repairs stay as they were: the crossings' data has no
reset, every copy is of a snapshot loaded after its own request, and
``mc_rsp_ready`` is held low while a word waits in the output queue. ID is
0x50324C04. The change was taken as a new run from RTL, like B0, rather than a
metal revision of B0's ECO layout, so the B1 level's locked limits are copied
into ``signoff/`` but not used.

Tests
-----

``core_reset_errors`` runs at the end of ``dr5_core_reset``. It counts 6
unmatched acknowledgments, clears ERR, resets the core, counts 6 again and
reads UNMATCHED_ACKS and ERR. It then resets the core with the counter not
zero and nothing counted after (ERR must read 0x4), and once more with every
error counter at zero (ERR must read 0). The bench's ERR model already
treated a core reset as a change of every counter that was not zero, so
``check_registers`` catches the fault as well.

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - Test
     - B0's RTL (testbench ID set to 0x03)
     - C0
   * - ``core_reset_errors``, equal count (in ``dr5_core_reset``)
     - FAIL: APB ERR after a core reset that counted UNMATCHED_ACKS back to 6
       (0x008) read 00000000, expected 00000004; the model check fails too
     - pass
   * - ``core_reset_errors``, counter cleared, nothing counted after
     - pass
     - pass
   * - ``core_reset_errors``, every counter zero
     - pass
     - pass

On B0's RTL only ``dr5_core_reset`` failed, and the other 11 runs passed. On
C0's RTL (df2b236) all 12 runs pass, 40.3 s of runs.

What the test does not show:

* The equal-count case catches the fault only when all 6 acknowledgments are
  counted before the first snapshot after the reset. At the nominal clocks
  of sign-off's bench they are (UNMATCHED_ACKS reads 6 and B0 fails), but the
  bench cannot see the snapshot's timing without a reference into the design.
* Only UNMATCHED_ACKS is tested at an equal count. CRC_ERRORS,
  UNEXPECTED_TAGS and BAD_FRAMES use the same logic and have no such test.
* The repair sets a bit where the shadow is not zero. An error counted just
  before a core reset and not yet in the shadow sets no bit, while the bench
  model would expect it. No test reaches that case, since every reset of
  ``core_reset_errors`` follows an idle period.
* Not run: a second core reset before the first copy, an APB reset that
  overlaps a core reset, and an ERR clear in the cycle of the first copy.

Runs
----

* R60: the build of C0 at ``THREADS=4``, started from a copy of B0's build
  folder, so synthesis and every stage after it ran again on the changed RTL
  and only the kit update's copy was kept. Synthesis gave 74,751 cells by its
  own count, 26,239 of them registers (B0: 74,960 and 26,238). The clock
  tree's worst clock-pin slew was 50.4 ps at TT, with the two lockup latches'
  leaves upsized to BUFx6f. Global routing left 1 track of overflow on 1
  gcell edge, and detailed routing ended with 0 violations. The hold closure
  round found no setup or hold violation and changed nothing (0 wiring
  faults). The late kit update's ECO replaced the 497 banned cells by
  resizing and routed 1,446 nets again, with 0 router and 0 DRC violations.
  The stages took 17 minutes together.

  ==========================  ================  ================
  Flow figure                 Frozen (closure)  ECO
  ==========================  ================  ================
  Setup at SS                 +65.2 ps          +49.8 ps
  Hold at FF                  +10.0 ps          +10.2 ps
  Hold at SS                  +18.5 ps          +20.7 ps
  ==========================  ================  ================

* CI: ``make ci THREADS=3`` on a clean clone of e91a4cf with an empty HOME,
  beside R61: passed in about 27 minutes, mutants 29 of 30 and control 19 of
  20 (survivors 29 and 110, as in release 1.6).
* R61: ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on e91a4cf, on R60's
  layouts. SIGNOFF PASS on both levels, and the project's own checks passed
  on both layouts: floorplan, cells (497 banned cells before the ECO, 0
  after), the four-state X check, equivalence of each routed netlist with the
  RTL (EQUIVALENT twice) and the scan shift through all 8 chains (24 of 24 on
  each netlist). It took 2 hours, with the CI test beside it::

      SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS p2l_engine_eco: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record

* R62: ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on 0736244 (the
  record of R61 committed), on R60's layouts. SIGNOFF PASS on both levels,
  the record check included, and the project's own checks passed on both
  layouts again (EQUIVALENT twice, scan shift 24 of 24 twice). It took
  1 hour 49 minutes::

      SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
      SIGNOFF PASS p2l_engine_eco: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
      PASS  record       19 of 19 items passed          (each level)

  Every figure equals R61's.

Against release 1.6 (R58), by the sign-off command:

==============================  ===========  ===========  ===========  ===========
Figure                          Frozen,      Frozen,      ECO,         ECO,
                                1.6 (B0)     1.7 (C0)     1.6 (B0)     1.7 (C0)
==============================  ===========  ===========  ===========  ===========
Setup at SS                     +68.0 ps     +67.4 ps     +65.4 ps     +59.9 ps
Hold at FF                      +10.1 ps     +8.2 ps      +10.7 ps     +9.8 ps
Hold at SS                      +26.1 ps     +20.7 ps     +28.1 ps     +21.6 ps
Power, workload at TT           73.03 mW     72.58 mW     73.44 mW     72.98 mW
Port register skew, SS          5.0 ps       8.5 ps       6.8 ps       8.5 ps
Clock slew at TT                38.0 ps      43.9 ps      39.1 ps      45.0 ps
Clock skew                      23.6 ps      25.9 ps      23.3 ps      26.4 ps
Static IR drop, VDD / VSS       1.16 / 2.08  1.17 / 2.09  1.16 / 2.08  1.17 / 2.09
Wire length                     658,610 um   637,092 um   658,651 um   637,176 um
Synthesized cells               74,949       74,740       74,949       74,740
Mutants, all / control          29/30 19/20  29/30 19/20  29/30 19/20  29/30 19/20
==============================  ===========  ===========  ===========  ===========

The worst setup path of both layouts is now an input, ``mc_req_ready`` to
``u_validity.mc_req_valid`` (+67.4 ps at SS on the frozen design), within the
map-cache budget. The repair itself adds one flop and a zero test of four
shadow counters on ``apb_clk`` (5 ns). C0 differs from B0 in placement as a
whole, since synthesis and layout ran again: 209 fewer synthesized cells and
3% less wire, with hold at FF under the plan's 10 ps margin on both layouts
(the flow's closure round read +10.0 ps on the frozen design and so changed
nothing). The survivors are mutant 29 and control mutant 110, as in release
1.6.

Not run for this release: ``make views``, ``make model``, a build from an
empty folder (R60 started from a copy of B0's build folder, with every stage
from synthesis on run again).
