R17 and R18: release 1.1 with two lanes a leaf, the frozen design and its ECO
=============================================================================

R17 is the layout of release 1.1 with the merge tree of R16, and R18 the late
kit update's ECO on it. The build ran from a clean checkout of commit fe0e54e
with ``make signoff SIGNOFF_FLAGS=--record`` (synthesis to GDS, the hold
closure round and the ECO in 12 minutes). That first sign-off pass ran beside
a CI run and two release-bar runs, ran out of memory (48 GB) and was killed
before its verdict. The checkout was then brought to 4003859 (review table,
run records and ``signoff/pending`` only, no input of the build), and the same
command signed off both configurations again on the unchanged build, side by
side at four jobs each.

Results
-------

The second pass ended after 114 minutes::

    SIGNOFF FAIL p2l_engine (not signed off): 24 passed; failed: clocks, sdc,
      constrained, exceptions; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    SIGNOFF FAIL p2l_engine_eco (not signed off): 24 passed; failed: clocks,
      sdc, constrained, exceptions; open: frozen; not applicable: antenna,
      rebuilt, levels, faults, record
    error run: openroad had not finished after 60 minutes (patience = 3
      triples every time-out); see .../timing/func/SS/audit.log

The four failed checks share that one audit run of the timing tool, stopped
by its time-out; none reported a violation. They passed on R12 (85,677
cells), and ``sdc``, ``constrained`` and ``exceptions`` passed in the CI run
on this design's placed DEF in about 5 minutes. DRC, LVS, equivalence, the
bench, coverage, mutants, gate-level simulation, slack, corners, electrical,
power and IR drop passed on both. ``runs/signoff.csv`` still holds R12's
record.

The updated kit again leaves every end inside the repair margins (setup
+66.4 ps at SS, hold +6.5 ps at FF in the flow), so the ECO changed no
instance and its DEF is the frozen DEF byte for byte. The sign-off command
stops on the frozen check ("frozen.start is the final layout itself"), as in
R14; the item stays a ``tool:`` row in ``signoff/pending``, with
``check-floorplan-eco`` and the ECO's own comparison of every instance in its
place (nothing added, removed, resized or moved).

The project's own checks passed on both layouts: floorplan (52.4% at the
floorplan, the frozen outline 252.828 x 157.680 um, 11 macros, ports on their
edges, 8 chains holding all 26,237 scan flops, routing on M2 to M7; for the
ECO also outline, macros and 824 ports as in ``final.def``), cells (SLVT 3,697
of 94,405 cells, 3.9%; none of the 26 banned cells), the four-state X check
(2,743 core and 545 APB cycles at two seeds, no unknown control output) and
the scan shift through all 8 chains of each routed netlist.

Release 1.1 against release 1.0
-------------------------------

Sign-off figures (``so``) are read from the reports of the checks that had
passed (``timing/*/hold.rpt``, ``setup.rpt``, ``ir/*.log``); R9 and R18 are
timed with the updated extraction rules. Cells by unit come from ``make
synth-units`` (R8 and R11 in ``runs/r11_merge_tree.rst``).

==================================  ==============  ==============  ==============  ==============
Figure                              R8, frozen 1.0  R9, ECO 1.0     R17, frozen     R18, ECO 1.1
                                                                    1.1
==================================  ==============  ==============  ==============  ==============
Registers, merge tree (synthesis)   14,684          14,684          11,517          11,517
Registers, whole block              29,347          29,347          26,237          26,237
Cells, merge tree (by unit)         36,007          36,007          30,168          30,168
Synthesized cells                   80,474          80,474          74,645          74,645
Cells in the layout (check_cells)   99,705 placed   99,705 placed   94,405          94,405
Die (um)                            260.442 x       same            252.828 x       same
                                    162.540                         157.680
Die area (um2)                      42,332.2        42,332.2        39,865.9        39,865.9
Utilization at the floorplan        52.7%           52.7%           52.4%           52.4%
Setup at SS, func (so)              +55.0 ps        +54.3 ps        +79.9 ps        +72.9 ps
Hold at FF, func (so)               +2.1 ps         +3.9 ps         +5.2 ps         +5.7 ps
Hold at SS, func (so)               +3.3 ps         +8.2 ps         +11.7 ps        +13.3 ps
IR drop VDD / VSS                   1.83% / 1.63%   1.83% / 1.63%   1.79% / 2.08%   1.79% / 2.08%
GC, mixed / all-live (bench)        128 / 128       128 / 128       128 / 128       128 / 128
Append (bench)                      128             128             128             128
ECO: changed instances              n/a             1 resized       n/a             none
==================================  ==============  ==============  ==============  ==============

Power on the workload at TT, clock and port skew, clock slew and wire length
were not read out for this record; ``power`` and ``slack`` passed, and
``clocks`` timed out. The cells of the layout
are the cell check's count of ``final.def``, which is
not the same count as sign-off's placed cells of R8.

Against the first layout of release 1.1 (R12, one queue a leaf), the two lanes
add 4,533 registers and 3,694.8 um2 of die. The block still has 3,110 fewer
registers than release 1.0 and a die 2,466.3 um2 smaller.

Hold timing of the flow against sign-off
----------------------------------------

The hold closure round on extracted wires found nothing to mend (hold +6.1 ps
at FF in the flow before it). Worst hold paths at FF, func, of the core clock
on the final database, the flow's report
(``build/layout/closure/reports/after_func_hold.rpt``) against sign-off's
(``timing/func/FF/hold.rpt``), the same in both sign-off passes:

===========================================================================  ==========  ==========
Path (start to end)                                                          Flow        Sign-off
===========================================================================  ==========  ==========
u_merge.g_leaf[2].g_lane[1]...entry_q[60] to u_merge.g_leaf[4]...filled_q    +6.1 ps     +5.2 ps
u_staging.u_output.gen_entry[2].stored[108] to gen_entry[3].stored[108]      +6.1 ps     +5.5 ps
u_hazard.g_entry[25].lba[17] to u_hazard.g_entry[3].lba[28]                  +6.5 ps     +5.8 ps
u_staging.u_output.gen_entry[2].stored[124] to gen_entry[3].stored[124]      +6.7 ps     +5.7 ps
u_staging.u_output.gen_entry[2].stored[126] to gen_entry[3].stored[125]      +6.7 ps     +5.8 ps
===========================================================================  ==========  ==========

The two figures of each path are within 1.0 ps, the worst ends 0.9 ps apart,
and the flow reads every one of these paths 0.6 to 1.0 ps better than
sign-off (the two extractions' difference, R12). The 5 ps margin holds at
sign-off on these paths (+5.2 ps).

Not checked
-----------

The checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` (timed
out) and the record (``runs/signoff.csv``). The release bars were started on 4003859 beside the
first pass and stopped when it ran out of memory; release 1.1 has no
release-bar run. Macro timing and power rest on typical views and the
specification's macro power, so they are estimates.

The same design inputs were built again and signed off with a longer
time-out in R19 and R20 (``runs/r19_signoff_1_1.rst``), where these four
checks passed and the power, skew and wire figures were read out.
