R13: the ECO's replacement of banned cells, with a test ban
===========================================================

The frozen design avoids all 26 cells that the late kit update bans, so the
ECO's replacement of banned cells had never replaced one (R9, and the ECO of
release 1.1). R13 runs the ECO once on the frozen database of release 1.1 with
a test ban added to the update's list, two kinds that the design uses, in a
folder of its own:

    make eco-ban-test BAN_TEST="BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_L" THREADS=4

The frozen netlist held 198 BUFx4_ASAP7_75t_R and 124 SDFHx1_ASAP7_75t_L (scan
flops in LVT). The run took 2 minutes 43 seconds and ended::

    Replacing 124 SDFHx1_ASAP7_75t_L by SDFHx2_ASAP7_75t_L
    Replacing 198 BUFx4_ASAP7_75t_R by BUFx5_ASAP7_75t_R
    Banned cells replaced: 322
    cells resized 322, moved 88, added 0, removed 0
    nets routed again 802, router violations 0, DRC violations 0
    ok   0 instances of the 28 banned cells in .../eco_ban/kit/banned_cells.txt
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Each banned cell became the next drive of its own flavour. The 88 moved cells
are neighbours that legalization shifted to make room for the wider ones; every
cell of unchanged size stayed locked in its frozen place. The equivalence check
proved the ECO's netlist equal to the RTL, as the frozen one is, with the
scan enable held low.

Timing after the ECO, with the updated extraction rules:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ECO of release 1.1, no test ban
     - ECO with the test ban
   * - setup at SS, func
     - +59.4 ps
     - +63.5 ps
   * - hold at FF, func and shift
     - +6.0 ps
     - +6.0 ps
   * - hold at SS
     - +16.5 ps
     - +12.8 ps
   * - slew, capacitance, fanout
     - 0, 0, 0
     - 0, 0, 0

These are the flow's own figures. The test-ban database was not signed off,
and its GDS was not run through DRC, since it is not a deliverable. The run
stays outside CI.

Again on the database of R17
----------------------------

The database above was the first layout of release 1.1 (R12), which the tree
with two lanes a leaf replaced. The same command ran once more on the frozen
database of R17, from the clean checkout of fe0e54e, and took 4 minutes 57
seconds with the equivalence check:

    Replacing 106 SDFHx1_ASAP7_75t_L by SDFHx2_ASAP7_75t_L
    Replacing 217 BUFx4_ASAP7_75t_R by BUFx5_ASAP7_75t_R
    cells resized 323 (banned cells replaced 323), of them 92 moved; added 0, removed 0
    nets routed again 833, router violations 0, DRC violations 0
    ok   0 instances of the 28 banned cells in .../eco_ban/kit/banned_cells.txt
    Verdict: EQUIVALENT (exit 0)

No other cell changed: the 92 moved cells are replaced ones that legalization
shifted beside their old place. With the updated extraction rules the flow
read setup +67.0 ps at SS (+66.4 before) and hold +6.3 ps at FF (+6.5 before),
with no slew, capacitance or fanout miss. As above, the result was not signed
off and stays outside CI.
