R12 and R14: release 1.1, the frozen design and its ECO
=======================================================

R12 is the layout of release 1.1 and R14 the late kit update's ECO on it, both
from one clean checkout of commit 558d224 with ``make signoff
SIGNOFF_FLAGS=--record`` (100 minutes with the build, both sign-offs side by
side at four jobs each). The design is the merge tree that reads the run
buffers in place (R11), on the outline derived from its synthesis, with the
flow's hold timing of input ports and the hold closure round (b40612f).

Results
-------

::

    SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF FAIL p2l_engine_eco (not signed off): 28 passed; failed: frozen;
      not applicable: antenna, rebuilt, levels, faults, record
    ERROR frozen       0 of 1 items passed, 39 s
            error run: frozen.start is the final layout itself

On the frozen database of release 1.1 the updated kit leaves every end inside
the repair margins (setup +59.4 ps at SS, hold +6.0 ps at FF in the flow), so
the ECO changed no instance and routed no net. Its DEF is then byte for byte
the frozen DEF, and the sign-off command stops on the frozen check instead of
comparing the two. Every other check of the ECO passed, DRC and LVS included.
The item stands in ``signoff/pending`` as a ``tool:`` row. In its place stand
``check-floorplan-eco`` (outline, 11 macros and 824 ports as in
``final.def``) and the ECO's own comparison of every instance's master, place
and pins (``changed_summary.txt``: nothing added, removed, resized or moved).

The project's own checks passed on both layouts: floorplan (52.4% at the
floorplan, the frozen outline, 8 chains of 2,713 flops), cells (SLVT 6.2%,
none of the 26 banned cells), the four-state X check (2,743 core and 545 APB
cycles at two seeds, no unknown control output) and the scan shift through all
8 chains of each routed netlist (24 of 24).

Release 1.1 against release 1.0
-------------------------------

Sign-off figures (``so``) are from R8, R9, R12 and R14, with extracted
parasitics; R9 and R14 are timed with the updated extraction rules.

==================================  ==============  ==============  ==============  ==============
Figure                              R8, frozen 1.0  R9, ECO 1.0     R12, frozen     R14, ECO 1.1
                                                                    1.1
==================================  ==============  ==============  ==============  ==============
Registers, merge tree (synthesis)   14,684          14,684          7,041           7,041
Registers, whole block              29,347          29,347          21,704          21,704
Cells, merge tree (by unit)         36,007          36,007          23,636          23,636
Synthesized cells                   80,474          80,474          68,309          68,309
Placed cells                        99,705          99,705          85,677          85,677
Cell area (um2)                     16,436.5        16,436.5        13,039.0        13,039.0
Die (um)                            260.442 x       same            240.948 x       same
                                    162.540                         150.120
Die area (um2)                      42,332.2        42,332.2        36,171.1        36,171.1
Utilization at the floorplan        52.7%           52.7%           52.4%           52.4%
Power, workload at TT               95.6 mW         96.0 mW         91.4 mW         91.8 mW
Setup at SS, func (so)              +55.0 ps        +54.3 ps        +77.3 ps        +74.3 ps
Hold at FF (so)                     +2.1 ps         +3.9 ps         +4.6 ps         +4.9 ps
Hold at SS (so)                     +3.3 ps         +8.2 ps         +13.9 ps        +15.6 ps
IR drop VDD / VSS                   1.83% / 1.63%   1.83% / 1.63%   1.30% / 1.72%   1.31% / 1.72%
Clock skew                          23.7 ps         n/a             22.2 ps         22.7 ps
Port skew                           9.4 ps          9.5 ps          8.5 ps          8.5 ps
Clock slew (TT)                     47.4 ps         49.8 ps         38.1 ps         38.9 ps
Wire length                         652,829 um      652,828 um      527,406 um      527,406 um
GC, mixed / all-live                128 / 128       128 / 128       128 / 128       128 / 128
Append                              128             128             128             128
ECO: changed instances              n/a             1 resized       n/a             none
==================================  ==============  ==============  ==============  ==============

The power falls less than the area because the 11 macros take 69.3 mW of the
91.4 (the macro power is the specification's figure, 2 to 3 mW a macro). The
cells' own power fell from about 26 to 22 mW. Cells by unit come from
``make synth-units`` (``runs/r11_merge_tree.rst``).

Hold timing of the flow against sign-off
----------------------------------------

Before b40612f the flow read every input-port hold path about 4.7 ps better
than sign-off, since the port budgets' reference register was picked on
placement estimates. After it, on the routed design of R12 before the closure
round, the flow's worst hold was -3.1 ps at FF on ``scan_in[7]`` into a leaf
queue of the merge tree, and sign-off's ``--only slack`` run read -3.2 ps on
the same path. The closure round (one cell added, one resized) took the flow
to +5.1 ps. Worst paths at FF, func, on the final database:

===========================================================  ==========  ==========
Path (start to end)                                          Flow        Sign-off
===========================================================  ==========  ==========
u_sorter.g_gather[2].word_q[55] to u_sorter.gather_side[33]  +5.8 ps     +4.6 ps
u_hazard.ack_lba[21] to u_sorter...g_layer[5].side_q[11]     +5.7 ps     +5.5 ps
u_sorter.g_gather[2].word_q[50] to u_staging.bank_data[467]  +6.8 ps     +5.7 ps
u_sorter.write_lane[373] to ...g_layer[3].word_q[309]        +5.1 ps     +5.7 ps
u_sorter.write_lane[171] to ...g_layer[4].word_q[40]         +5.6 ps     +5.8 ps
===========================================================  ==========  ==========

The worst figures are 0.5 ps apart (+5.1 and +4.6 ps), and two of the five
paths within 0.2 ps. The others differ by up to 1.2 ps in both directions.
Timed in sign-off's own way on the flow's SPEF, the same paths agree within
0.2 ps, so what remains is the two extractions' difference (sign-off's wire
capacitance is lower on most nets), not the timing of the paths. The 5 ps
margin therefore holds at sign-off to within that difference, and the worst
end is 0.4 ps under it. Input-port paths at SS were pessimistic in the flow
(``mc_ack_data[38]``: +10.0 ps in the flow, +13.9 ps at sign-off).

Not checked
-----------

The release bars were started afterwards on commit f94456e and stopped before
a verdict (R15, ``runs/r15_release.rst``). Macro timing and power rest on typical views and
the specification's macro power, so they are estimates.
