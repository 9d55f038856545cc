R28 to R31: release 1.3, macro clock gating
===========================================

Release 1.3 keeps the outline, pins, macro placement, function and targets
of release 1.2. Each SRAM wrapper now gates its macro clock pins by the access
of the cycle (``p2l_macro_clock_gate``, ICGx6p67DC, ``scan_en`` on its test
enable), and the clock tree step joins each gate to the nearest leaf of the
register tree in place of the leaf buffer that drove the macro pin in release
1.2, swapped for its LVT twin. The ECO is rebuilt on this base.

Runs
----

* R28: ``make signoff SIGNOFF_FLAGS=--record`` on the first layout of
  release 1.3. The ECO failed ``clocks``::

      fail slew/func/TT: 70.54 ps (at most 60),
        u_validity.free_tags[149]$_SDFFE_PP0P_/CLK; 26 of 26387 pins over

  Both gates of the tracking RAM had been joined to one BUFx3 leaf that also
  clocked 14 registers; a gate's clock pin with its wire to the macro pin
  loads a leaf like several registers. The clock tree stage had printed 72.6
  ps for that leaf, but only as a report. Fixed in 25b7bee: a leaf that takes
  a macro gate gets at least BUFx6f (9 leaves upsized), and the stage now
  stops on a clock-pin slew over 60 ps at TT. The run was stopped after 59
  minutes; every other check that had finished passed.
* R29 and R30: ``make signoff SIGNOFF_FLAGS=--record`` on 25b7bee, frozen
  design and ECO, built at ``THREADS=4``, 66 minutes::

      SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS p2l_engine_eco: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record
      frozen (ECO)   logic, pins, pin_order, outline, placement: 0 changes;
                     533 cells resized, none moved, added or removed
      slew/func/TT   43.868 ps (ECO 45.657 ps), 0 of 26387 pins over
      power          73.52 mW (ECO 73.95 mW) on test=workload, TT
      mutants        26 of 30 caught; control 19 of 20 caught

  The project's own checks passed on both layouts (floorplan with the spares,
  cells, X check, 24 of 24 scan shift cases on each netlist).
  ``runs/signoff.csv`` recorded (6273700).
* R31: ``make signoff SIGNOFF_FLAGS=--release`` on the same build, commit
  6273700, 62 minutes::

      SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
      SIGNOFF PASS p2l_engine_eco: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
      PASS  record       19 of 19 items passed (each configuration)

  The project's own checks passed again on both layouts (24 of 24 scan shift
  cases on each netlist).

Before the layout, the macro accesses of the workload run were counted
(``make macro-access``): 24.8% of cycles for each staging bank, 49.8% for each
port of the run buffers and 99.5% for each port of the tracking RAM, over
135,826 cycles. With the macros' 1.345 pJ on each clock edge this gave the
expected power in the specification's section "Macro clock gating"
(``make macro-access-estimate``): 37.66 mW of macro clock-pin power
free-running, 16.05 mW gated, a saving of 21.7 mW after the gates' own power.

Expected and measured power
---------------------------

The expected figures are those of ``make macro-access-estimate``, from the
workload's access counts and the macros' Liberty; the measured ones are
sign-off's on the same workload at TT (``make power-breakdown``), for release
1.2 (R25) and release 1.3 (R29), frozen designs.

====================================  ==========  ==========  ==========
mW                                    Expected    R25 (1.2)   R29 (1.3)
====================================  ==========  ==========  ==========
Macro clock pins, free-running        37.66       37.74       n/a
Macro clock pins, gated               16.05       n/a         16.15
Macros, internal and switching        n/a         38.01       16.39
Clock network                         n/a         6.92        7.32
Total, frozen design                  73.2        94.87       73.52
Total, ECO                            n/a         95.30       73.95
====================================  ==========  ==========  ==========

The measured macro clock-pin power is the macros' internal power in the
breakdown (each bank 2.70 mW free-running and 0.68 mW gated, each run buffer
5.38 and 2.68 mW, the tracking RAM 5.38 and 5.35 mW). The expected total is
R25's 94.87 mW less the estimated saving of 21.65 mW. The measured total is
0.3 mW above it: the macros' own power fell by 21.62 mW as expected, but the
clock network rose by 0.40 mW where the estimate allowed 0.08 mW for the 14
gates, since the tree of release 1.3 has 3,313 cells against 2,958 and nine
leaf buffers were upsized for the gates; combinational power fell by 0.16 mW
and leakage rose by 0.04 mW. Both designs meet the target of 80 mW.

Release 1.3 against release 1.2
-------------------------------

Sign-off figures of R25 and R26 (``runs/r22_release_1_2.rst``) and of R29 and
R30, with extracted parasitics; the ECOs are timed with the updated
extraction rules. Clock arrival at the macro clock pins is from
``make clock-pins`` on each frozen layout (late arrival with derates, one
corner a session), clock gates and hold buffers are counted in the routed
netlists.

==================================  ==============  ==============  ==============  ==============
Figure                              R25, frozen     R26, ECO 1.2    R29, frozen     R30, ECO 1.3
                                    1.2                             1.3
==================================  ==============  ==============  ==============  ==============
Power, workload at TT               94.87 mW        95.30 mW        73.52 mW        73.95 mW
  macro, added by configuration     30.00           30.00           30.00           30.00
  macro, Liberty                    38.01           38.03           16.39           16.41
  clock network                     6.92            7.03            7.32            7.43
  sequential                        12.13           12.16           12.13           12.17
  combinational                     6.32            6.59            6.16            6.41
  leakage                           1.49            1.49            1.53            1.53
Clock gates (routed netlist)        279             279             293             293
Setup at SS, func                   +76.4 ps        +68.6 ps        +81.9 ps        +69.6 ps
Hold at FF                          +5.2 ps         +6.0 ps         +4.9 ps         +5.4 ps
Hold at SS                          +17.6 ps        +19.1 ps        +10.6 ps        +13.9 ps
Clock skew                          23.3 ps         24.1 ps         36.0 ps         36.8 ps
Port skew (SS, core_clk)            8.8 ps          9.6 ps          11.4 ps         11.2 ps
Clock slew (TT), all clock pins     47.6 ps         51.1 ps         43.9 ps         45.7 ps
Macro clock pins, mean arrival SS   430.8 ps        n/a             418.7 ps        n/a
Macro clock pins against the        +66.7 / +41.9   n/a             +46.2 / +29.8   n/a
registers' mean, SS / TT / FF       / +28.3 ps                      / +20.9 ps
Worst macro clock-pin slew (TT)     34.5 ps         n/a             27.8 ps         n/a
IR drop VDD / VSS                   1.80% / 2.09%   1.80% / 2.09%   1.17% / 2.09%   1.17% / 2.09%
Synthesized cells (sign-off)        74,246          74,246          74,585          74,585
Placed cells                        94,538          94,538          99,384          99,384
Hold buffers (routed netlist)       7,784           n/a             11,869          n/a
ECO changed instances               n/a             527 resized     n/a             533 resized
Mutants caught                      27 of 30        27 of 30        26 of 30        26 of 30
==================================  ==============  ==============  ==============  ==============

The ECO's worst setup path at SS in R30 ends at a run buffer's read address
(``u_sorter.u_run0.u_macro/raddr_in[0]``, +69.6 ps), so the macro read and
address paths keep their margin with the macros clocked through the gates.
The macro gates' enables meet their clock-gating setup at SS with at least
+298.9 ps (``make clock-pins``). Clock skew over all registers rose from 23.3
to 36.0 ps, inside the port-skew limit where it counts (50 ps).

Power by macro
--------------

Each macro's own Liberty power on the workload (``make power-breakdown``,
the sum of internal, switching and leakage), in mW; the configuration adds 3.0 mW to each
bank and 2.0 mW to each register file in both releases.

==============================  ====================  ==============  ==============
Instance                        Macro                 R25 (1.2)       R29 (1.3)
==============================  ====================  ==============  ==============
u_staging.u_bank0 to u_bank7    fakeram_256x64        2.83 to 2.84    0.81 to 0.82
u_sorter.u_run0, u_run1         fakeregfile_128x64    5.59, 5.61      2.87, 2.88
u_validity.u_tracking           fakeregfile_64x64     5.56            5.56
all 11                                                39.42           17.81
==============================  ====================  ==============  ==============

The tracking RAM is read and written in 99.5% of cycles, so its gates save
almost nothing, as expected.

The next largest loads
----------------------

The breakdown of release 1.2 (R25) put, after the macros, 12.13 mW in
sequential cells, 6.92 mW in the clock network and 6.32 mW in combinational
cells. Its register split shows 22,225 flops behind a clock gate taking 6.47
mW and 4,162 on the free-running tree taking 5.66 mW, the largest groups in
``u_staging`` (1,038 flops, 1.53 mW), ``u_merge`` (1,059, 1.32 mW) and
``u_validity`` (880, 1.26 mW). No group of free-running flops is larger than
about 1.5 mW, and gating one means a new enable in its unit's RTL, with a
review and the testbench's runs, for a saving under 2% of the total; with the
target met by the macro gates alone, release 1.3 makes no such change. The
clock network's 6.92 mW feeds 279 clock gates and the free-running flops;
which of the 279 gates are enabled in nearly every cycle was not measured
(the power run's activity file gives no per-gate enable figure that the
breakdown reads). Both stay open.

Hold buffers
------------

The frozen layout of release 1.3 has 11,869 hold buffers against 7,784 in
release 1.2. The macro inputs have 23 against 29, so the macros, now clocked
earlier against the registers, cost no hold repair; the increase is almost
all on scan-in paths (9,008 against 5,076), in gated register groups of
``u_merge``, ``u_staging``, ``u_hazard`` and ``u_output``. Synthesis gave 339
more cells for the new wrappers' netlist (74,596 against 74,257), the
placement and the clock tree came out differently, and the skew between
adjacent flops of a chain across clock gates with it. The cause was not
traced further; it costs area (about 4,100 cells) and some power on the
scan-in nets, and no target.

Surviving mutants
-----------------

The mutant check of R31 (``mutants.csv`` of the frozen design's run) left
four of the 30 mutants of the whole design alive, and one of the 20 control
mutants (a second control mutant was proved equivalent)::

    7    rtl/p2l_apb_counters.sv:102  core reset stuck at 0 in the clear of
         one counter snapshot word (g_snapshot[6].held)
    17   rtl/p2l_sync.sv:11  first stage of the control acknowledge
         synchronizer inverted
    20   rtl/p2l_macro_clock_gate.sv:11  the clock of staging bank 7's macro
         gate inverted
    28   rtl/p2l_merge.sv:119  bit 3 of a tag's run count stuck in the merge
         tree's run bookkeeping
    110  rtl/p2l_sorter.sv:519  (control) run count advanced on every write
         start

Number 20 is new in release 1.3: with the gate's clock inverted the bank is
clocked on the falling edge, and in a simulation without delays its inputs
are as stable then as at the rising edge, so none of the testbench's runs
sees it. A testbench check of each macro clock's rising edges against
core_clk's would fail on it; the testbench has no such check. (Corrected:
this record first said that no run could see it.) The testbench is locked,
and no test outside it was added for these; they stay listed as misses.

Not checked
-----------

Macro timing and power rest on typical-only views and the specification's
macro power, so they are estimates. The split of power by unit is an
attribution through the netlist; the split by kind is exact.
