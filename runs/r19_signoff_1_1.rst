R19 to R21: sign-off of release 1.1, record and release bars
============================================================

R19 is the whole sign-off of the frozen design of release 1.1 (two lanes a
leaf, R16 and R17) and R20 that of its ECO, from one ``make signoff
SIGNOFF_FLAGS=--record`` on commit ea340b6. The build came from a clean
checkout of 55165fc on a new machine (synthesis to GDS, the hold closure
round and the ECO in 10 minutes); its design inputs are those of fe0e54e, and
its flow figures equal R17's (setup +66.4 ps at SS, hold +6.5 ps at FF after
the ECO). R21 is ``make signoff SIGNOFF_FLAGS=--release`` on the same build.

Cause and fix
-------------

In R17 and R18 one timing audit run of the sign-off command, shared by
``clocks``, ``sdc``, ``constrained`` and ``exceptions``, was stopped by its
60-minute time-out at ``patience = 3``, beside a second sign-off and other
runs. ``patience = 8`` now stands in ``signoff/p2l_engine_common.toml``. With
the two sign-offs side by side at four jobs each and nothing else heavy on
the machine, the four checks passed 50 minutes into the frozen design's run
and 58 minutes into the ECO's. How long the audit run alone took was not
measured, so whether ``patience = 3`` would have served on an idle machine is
not known. The whole ``make signoff`` took 59 minutes.

Results
-------

::

    SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF OPEN p2l_engine_eco (not signed off): 28 passed; open: frozen;
      not applicable: antenna, rebuilt, levels, faults, record
    OPEN  frozen       0 of 1 items passed, 24 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  exceptions   3 of 3 items passed, 3022 s
    PASS  clocks       16 of 16 items passed, 3023 s
    PASS  constrained  19 of 19 items passed, 3024 s
    PASS  sdc          23 of 23 items passed, 3024 s

Lines from the frozen design's report::

    setup/func/SS   0.079903 ns, fb_seg_ready to u_staging.u_output.used[3]
    hold/func/SS    0.011692 ns, mc_ack_data[33] to u_hazard.ack_lba[33]
    port_skew/func/SS/core_clk  0.0089378 ns (at most 0.05), 0 of 685 port registers over
    slew/func/TT    38.766 ps (at most 60), 0 of 26241 pins over
    drop/VDD        1.7927 % (at most 3), 12.5 mV at u_sorter.u_run1.u_macro
    drop/VSS        2.0834 % (at most 3), 14.6 mV at u_validity.u_tracking.u_macro
    power total     94.12 mW on the run test=workload, mode func, corner TT
    equiv           26238 of 26238 registers' next states proved equal
    mutants         27 of 30 caught; control 19 of 20 caught (1 proved equivalent)

The ECO again changed no instance, so its DEF is the frozen DEF byte for byte
and the frozen check stops instead of comparing. That item is the only one
open, as a ``tool:`` row in ``signoff/pending``; ``check-floorplan-eco`` and
the ECO's own comparison of every instance stand in for it. The project's own
checks passed on both layouts: floorplan, cells (SLVT 3,697 of 94,405 cells,
none of the 26 banned cells), the four-state X check and the scan shift
through all 8 chains of each routed netlist. ``runs/signoff.csv`` holds this
record (commit 8009d4c).

Release 1.1 against release 1.0
-------------------------------

Sign-off figures are from R8, R9, R19 and R20, with extracted parasitics; R9
and R20 are timed with the updated extraction rules. Registers by unit come
from ``flow/netlist_units.py build/synth/p2l_engine.v`` and cells by unit from
``make synth-units``, which keeps the units apart (74,952 cells in all); R8's
are in ``runs/r11_merge_tree.rst``. Synthesized cells are sign-off's count of
the netlist (74,634, the same as ``flow/netlist_units.py``); the synthesis log
of R16 gives 74,645.

==================================  ==============  ==============  ==============  ==============
Figure                              R8, frozen 1.0  R9, ECO 1.0     R19, frozen     R20, ECO 1.1
                                                                    1.1
==================================  ==============  ==============  ==============  ==============
Registers, merge tree               14,684          14,684          11,517          11,517
Registers, sorter                   5,672           5,672           5,729           5,729
Registers, other units              8,991           8,991           8,991           8,991
Registers, whole block              29,347          29,347          26,237          26,237
Cells, merge tree (by unit)         36,007          36,007          30,168          30,168
Cells, sorter (by unit)             14,056          14,056          14,121          14,121
Cells, other units (by unit)        30,663          30,663          30,663          30,663
Synthesized cells                   80,474          80,474          74,634          74,634
Placed cells                        99,705          99,705          94,627          94,627
Cell area (um2)                     16,436.5        16,436.5        15,181.7        15,181.7
Die (um)                            260.442 x       same            252.828 x       same
                                    162.540                         157.680
Die area (um2)                      42,332.2        42,332.2        39,865.9        39,865.9
Utilization at the floorplan        52.7%           52.7%           52.4%           52.4%
Power, workload at TT               95.6 mW         96.0 mW         94.1 mW         94.5 mW
Setup at SS, func                   +55.0 ps        +54.3 ps        +79.9 ps        +72.9 ps
Hold at FF                          +2.1 ps         +3.9 ps         +5.2 ps         +5.7 ps
Hold at SS                          +3.3 ps         +8.2 ps         +11.7 ps        +13.3 ps
IR drop VDD / VSS                   1.83% / 1.63%   1.83% / 1.63%   1.79% / 2.08%   1.79% / 2.09%
Clock skew                          23.7 ps         n/a             20.1 ps         20.7 ps
Port skew                           9.4 ps          9.5 ps          8.9 ps          8.7 ps
Clock slew (TT)                     47.4 ps         49.8 ps         38.8 ps         39.7 ps
Wire length                         652,829 um      652,828 um      639,430 um      639,430 um
GC, mixed / all-live (bench)        128 / 128       128 / 128       128 / 128       128 / 128
Append (bench)                      128             128             128             128
ECO: changed instances              n/a             1 resized       n/a             none
==================================  ==============  ==============  ==============  ==============

The power falls by 1.5 mW only, because the 11 macros take 69.4 mW of the
94.1 (the specification's macro power, 2 to 3 mW a macro); the cells' own
power fell from about 26 to 24.7 mW. The lanes (16 leaves x 2 lanes x 4 words
of 65 bits) keep 3,110 fewer registers than release 1.0's leaf queues, not the
7,643 fewer of the first tree of 1.1 (R12), whose single queue a leaf lost
cycles (R16). The other units' cells are the sum of ``u_staging``,
``u_hazard``, ``u_validity``, ``u_apb``, ``u_output``, ``u_append`` and the
top, unchanged from R8.

Correction (R25)
~~~~~~~~~~~~~~~~

The paragraph above is wrong about the macros. Of their 69.4 mW only 30 mW
is the specification's macro power (3 mW for each ``fakeram_256x64`` and 2
mW for each ``fakeregfile_128x64`` and ``fakeregfile_64x64``), which the
sign-off configuration adds to each macro instance. The other 39.4 mW is the
macros' own power from their typical-only Liberty views, almost all of it
clock-pin internal energy (1.345 pJ on each edge of each of the 14 clock
pins, charged every cycle on free-running clocks), plus 1.4 mW of leakage.
The breakdown by unit and kind of release 1.2's run R25
(``flow/power_breakdown.py``, ``runs/r22_release_1_2.rst``) shows the same
split: 30.0 mW added and 38.0 mW of macro Liberty power besides the macros'
leakage.

Release bars (R21)
------------------

``make signoff SIGNOFF_FLAGS=--release`` on the same build and commit 8009d4c
ran both configurations side by side again (61 minutes)::

    SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL p2l_engine_eco (not signed off): 29 passed; failed: frozen;
      not applicable: antenna, rebuilt, levels, faults
    ERROR frozen       0 of 1 items passed, 26 s

Under ``--release`` no item may stay open, so the ECO's frozen check, open in
R20 on its ``tool:`` row, fails the ECO's release; every other check of the
ECO passed, the record included. The frozen design passed the release bars,
and its figures lay within 2% of the record of R19. The project's own checks
passed again on both layouts (floorplan, cells, X check, 24 of 24 scan shift
cases on each netlist).

Not checked
-----------

The ECO's frozen check (``tool:`` row), so the ECO is not signed off and
failed its release bars. Macro timing and power rest on typical
views and the specification's macro power, so they are estimates.
