R55 to R59: release 1.6, revision B0
=====================================

Release 1.6 is a new layout from RTL, revision B0. Three faults were found at
the ports of release 1.5 (revisions A0 and A1), and each needed an RTL change:

* After ``rl_ready`` had been low, an entry left on ``rl`` 6 to 7 cycles after
  its response instead of at most 5. ``mc_rsp_ready`` was granted from output
  credits alone, so during a stall the output queue filled, and afterwards
  every new entry waited behind the backlog while responses kept arriving one
  a cycle.
* After an APB reset alone, the first counter reads returned the snapshot
  taken when the reset began. When the APB end of the snapshot handshake left
  its clear, request and acknowledge were equal, so the shadow copied the
  core's snapshot at once without asking for a new one.
* A core reset cleared the core's 320 snapshot flops at a ``core_clk`` edge,
  while the APB half, which learns of the reset 2 or 3 ``apb_clk`` edges later,
  could be copying them. The APB half's ``control_data`` had the same shape
  under an APB reset.

The repair (43ab8c7): ``mc_rsp_ready`` is held low while a word waits in the
output queue; the APB half's first snapshot round after a clear only
requests; the core's snapshot register and ``control_data`` have no reset,
so each changes only with its own toggle. The testbench's check of the
5-cycle bound only fired in a cycle with ``rl_ready`` high and ``rl_valid``
low, so an entry held behind a backlog was never reported; it now checks the
bound as the interface states it. Since the layout was redone, A1's function
(``apb_pslverr`` and the revision in ID's low byte) went into ``rtl/`` and
``tb/`` as well, with ID 0x50324C03, and A1's metal patch left the build
(``eco/a1/``, which runs at e38c183).

Tests
-----

Each new test was run on the RTL before the repair (release 1.5's A1 RTL with
ID 0x03 and the same assertions) and on B0's:

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - Test
     - RTL before the repair
     - B0
   * - 5-cycle bound, ``backpressure`` (``rl_stall`` first)
     - FAIL: no rl entry for slot 45 by cycle 428 (response at 423,
       ``rl_ready`` high since)
     - pass
   * - 5-cycle bound, ``random`` seed 1
     - FAIL: no rl entry for slot 73 by cycle 336 (response at 331)
     - pass
   * - ``a_snapshot_stable``
     - FAIL in ``resets``, ``dr5_core_reset`` and ``dr7_crossing`` (first at
       4,904 ns in ``resets``)
     - pass
   * - Counter freshness, ``apb_reset_counts`` (in ``resets``)
     - FAIL: APPENDED read 1188, set up in cycle 17266, not a count held from
       cycle 17207 on (1222 then)
     - pass
   * - ``a_control_stable``, ``reset_phases`` (in ``resets``)
     - FAIL at 34,937 ns, on B0's RTL with ``control_data`` reset again (on
       the RTL before the repair the run stops on the freshness check first)
     - pass

``a_snapshot_stable`` and ``a_control_stable`` are assertions in the RTL
(``p2l_apb_registers`` and ``p2l_apb_counters``), since sign-off's bench rules
forbid a reference into the design. Each compares the crossing's data at the
copying edge with the two edges before it, which carry the toggle through the
synchronizer. Synthesis leaves them out: the netlist kept its checksum. The
control assertion fails on the earlier RTL only when the core copies slower
than an ``apb_clk`` edge follows, so ``reset_phases`` runs its first part at a
``core_clk`` of 10 ns, outside the functional specification; at the nominal
clocks ``dr7_crossing`` passes on that bad input. A first version of the
tests, with three runs of their own and the checks in the bench by reference
into the design, broke the sign-off's limit of twelve runs and its rule
against such references (R57).

``make bench`` on 922d52c: 12 of 12 runs pass, 42.2 s of runs, GC and append
128 cycles a segment. Sign-off's lock, design, bench, coverage and mutant
checks on the same commit (run beside R58): pass, mutants 29 of 30 and 19 of
20 (survivors 29 and 110, release 1.5's 28 and 110).

Runs
----

* R55: the build of B0 from an empty folder, at ``THREADS=4``. Synthesis
  (43ab8c7) gave 74,960 cells by its own count, 26,238 of them registers.
  The clock tree stage stopped on its clock-pin slew check::

      Worst clock-pin slew at tt: 62.5 ps at scan_lockup_7_1462/CLK (limit 60)

  A lockup latch is placed between its two flops, away from the leaf of the
  flop it follows, and loaded a BUFx3 leaf. Each lockup latch's leaf now gets
  a BUFx6f, as a macro gate's leaf does (84da40b, 2 leaves): worst clock-pin
  slew 53.0 ps, and at the end of the stage setup +52.1 ps at SS and hold
  +10.1 ps at FF (flow figures). Global routing had no overflow and detailed
  routing no violation, but the router left two nets with a loop, which it
  does not count as violations::

      Loop net7080 M2 (27.837, 89.055)
      Loop clknet_leaf_27_core_clk M1 (95.094, 89.487)

  The hold closure round (the ECO stage on the routed frozen database) checks
  the whole layout's wiring and stopped on them. The ECO stage now routes the
  nets that the wiring check faults again with those whose pins changed
  (111f8b8, c25b6fa): 2 nets, then 0 router violations, 0 DRC violations and
  0 wiring faults. The late kit update's ECO on the closed database replaced
  the 548 banned cells by resizing and routed 1,589 nets again, with no
  violation. The stages take about 20 minutes together.

  ==========================  ================  ================
  Flow figure                 Frozen (closure)  ECO
  ==========================  ================  ================
  Setup at SS                 +68.1 ps          +50.6 ps
  Hold at FF                  +10.1 ps          +9.8 ps
  Hold at SS                  +26.3 ps          +29.2 ps
  Placed cells                93,074            93,074
  ==========================  ================  ================

* R56: ``signoff run signoff/p2l_engine.toml`` (no record) on R55's frozen
  design with the bench of 43ab8c7, while the new tests were written. Lock,
  size, structure, design, placement, grid, crossings, equiv, lvs,
  electrical, parasitics, slack, corners, bench, coverage, rtl and power
  passed; it was stopped after 47 minutes, with no verdict, to start the
  record.
* R57: ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on b0042fb, stopped
  after 7 minutes. The design check failed on both levels, and sign-off's
  mutant check, run beside it, could not build the bench::

      fail bench/runs: 15 runs (at most 12)
      fail bench/inside: 16 places where the bench reaches inside the design
      error run: the bench does not build: %Error: tb/p2l_tb.sv:1620:35:
        Can't find definition of 'u_apb' in dotted scope/variable: 'dut.u_apb'

  The crossing checks moved into the RTL as assertions and the new tests into
  existing runs (922d52c).
* R58: ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on 922d52c, on R55's
  layouts (synthesis ran again on the assertions and gave the same netlist,
  same checksum, so no stage after it ran). SIGNOFF PASS on both levels, and
  the project's own checks passed on both layouts: floorplan, cells (548
  banned cells before the ECO, 0 after), the four-state X check, equivalence
  of each routed netlist with the RTL (EQUIVALENT twice) and the scan shift
  through all 8 chains (24 of 24 on each netlist). It took 2 hours 7 minutes,
  with bench builds, sign-off's function checks and the CI test beside it::

      SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS p2l_engine_eco: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record
      ECO frozen: cells_added 0, cells_removed 0, cells_resized 548,
        cells_moved 0, nets_rerouted 1558

* R59: ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on 6fb1fa4 (the
  record of R58 committed), on R55's layouts. SIGNOFF PASS on both levels,
  the record check included, and the project's own checks passed on both
  layouts again (EQUIVALENT twice, scan shift 24 of 24 twice). The ECO's run
  took 1 hour 45 minutes and the frozen design's 2 hours 2 minutes, side by
  side::

      SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
      SIGNOFF PASS p2l_engine_eco: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
      PASS  record       19 of 19 items passed          (each level)

  Every figure equals R58's: setup at SS +68.0 / +65.4 ps, hold at FF
  +10.1 / +10.7 ps, power 73.03 / 73.44 mW, mutants 29 of 30 and control 19
  of 20 on each level.

Against release 1.5 (R53), by the sign-off command:

==============================  ===========  ===========  ===========  ===========
Figure                          Frozen,      Frozen,      ECO,         ECO,
                                1.5 (A0)     1.6 (B0)     1.5 (A0)     1.6 (B0)
==============================  ===========  ===========  ===========  ===========
Setup at SS                     +83.5 ps     +68.0 ps     +62.6 ps     +65.4 ps
Hold at FF                      +7.3 ps      +10.1 ps     +7.7 ps      +10.7 ps
Hold at SS                      +22.0 ps     +26.1 ps     +26.1 ps     +28.1 ps
Power, workload at TT           72.91 mW     73.03 mW     73.33 mW     73.44 mW
Port register skew, SS          7.6 ps       5.0 ps       7.3 ps       6.8 ps
Clock slew at TT                40.8 ps      38.0 ps      41.4 ps      39.1 ps
Clock skew                      n/a          23.6 ps      28.4 ps      23.3 ps
Wire length                     676,643 um   658,610 um   676,695 um   658,651 um
Synthesized cells               74,585       74,949       74,585       74,949
==============================  ===========  ===========  ===========  ===========

The frozen design's worst setup path is now an input, ``mc_rsp_data[0]`` to
``u_validity.response_ppa[0]`` (+68.0 ps at SS), within the map-cache budget.
Hold at FF is back over the plan's 10 ps on both layouts. B0 has 364 more
synthesized cells than A0 (74,949 against 74,585), and its 320 snapshot
flops have no reset.

The path that the repair adds, from ``rl_ready`` through the output queue's
count into the ``mc_rsp_ready`` flop, has +104.0 ps of setup slack at SS on
the frozen design (a session of the router on ``final.odb`` and its SPEF, not
the sign-off command). It crosses from the north edge to the east edge, and
two hold buffers on the ``rl_ready`` input take 125 ps of it::

     500.0  844.5 v input external delay
      34.0  901.3 v hold21723/Y (HB1xp67_ASAP7_75t_R)
      91.4  992.7 v hold19679/Y (HB3xp67_ASAP7_75t_R)
             1134.0   data arrival time
             1238.0   data required time
     104.0   slack (MET)

Not checked: the same path on the ECO alone, and a second build from an
empty folder (R55's layouts come from stages run again after the two
mends, each from its saved input). The frozen design's clock skew
of release 1.5 is not in this record.

The protocol models (``make model``, outside CI) do not model the new hold of
``mc_rsp_ready`` and were not run for this release.
