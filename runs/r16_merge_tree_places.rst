R16: merge tree with two lanes a leaf and free run places
========================================================

R11's tree (one head register and a queue of three words a leaf, each buffer
released whole) lost cycles at some segment boundaries, so ``make merge-test``
failed on the patterns ``smallest``, ``random`` and ``mixed`` (RV-12). R16 is
the search for a tree that holds 128 cycles a segment with a constant start-up
delay, and the synthesis of the one built (6a95e86, with the settle and lane
fixes of RV-20 and RV-21 in the same commit).

What was run
------------

Each variant was a scratch copy of ``rtl/`` run through ``make merge-test
MERGE_RTL_DIR=...`` (2,000 full segments a pattern, full-rate input, output
always ready). The copies were not committed; the built tree is the last row.
Figures are the segments over 128 cycles from segment 8 on, at seed 1 unless
stated. ``ordered`` and ``equal`` lost no cycle in any variant unless the
sorter was held.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 10 10 22

   * - Variant
     - Start hold (delay)
     - Smallest in one run
     - Random
     - New pattern a segment
     - Note
   * - one lane a buffer, queue of 3, buffer released whole
     - none
     - 52
     - 2
     - 750
     - reversed 0
   * - the same, queue of 4
     - none
     - 5
     - 0
     - 87
     - reversed 0
   * - queue of 3, lanes taken last cycle served first
     - none
     - 43
     - 8
     - 781
     -
   * - queue of 3 or 4, buffer released whole
     - 129 to 140 (132 to 143)
     - \-
     - \-
     - \-
     - every other segment over 128 in every pattern: the sorter waits for the
       release
   * - run r of a buffer reused once run r of the segment two back is read,
       queue of 3
     - none
     - 18
     - 2
     - 448
     -
   * - the same, queue of 4
     - none
     - 5
     - 0
     - 10
     -
   * - the same, queue of 4, free mark without a register
     - 130 (133)
     - 1
     - 0
     - 1
     - reversed 0
   * - the same
     - 131 (134)
     - 0 to 1
     - 0
     - 0 to 5
     - seeds 1 to 5
   * - the same
     - 132 (135)
     - 0
     - 0
     - 392
     - reversed: every other segment over 128, run 0 (read last) is written
       first
   * - the same, ties to the lane taken last cycle
     - 131 (134)
     - 1
     - 0
     - 5
     -
   * - any free place (built), queue of 4
     - none
     - 5
     - 0
     - 3
     -
   * - the same
     - 131 (134)
     - 1
     - 0
     - 1
     -
   * - the same, queue of 3
     - 134 (137)
     - 10
     - 0
     - 6
     -
   * - the same, queue of 4
     - 137 (140 to 142)
     - 0
     - 0
     - 0
     - constant within each pattern
   * - **built: any free place, queue of 4, hold of count + 6**
     - 134 (137)
     - 0
     - 0
     - 0
     - seeds 1 to 5, every pattern, delay 137 constant

Two limits meet. A segment whose smallest keys lie in the runs written last
cannot start before those runs are written and read, and at that moment the
port still fills the last runs' lanes while one leaf may send a whole run at one
word a cycle: below a delay of about 134 some segments lose a cycle. With run r
reused only after run r of the segment two back, reversed keys (run 0 read
last, written first) allow no delay above 134. Letting the sorter take any
place that has been read removes the second limit, and the hold then fixes the
delay at 137. A queue of three words has no spare read: one read lost to
another lane leaves a gap in a run sent at one word a cycle.

The delay check of ``make merge-test`` holds the delay to 137 cycles
(``MERGE_DELAY_LIMIT``). A copy of the built tree with one more register
stage in its read path (a local edit, not committed) failed it: ``smallest``
14 segments over 128 and a delay up to 151, ``mixed`` 7 and up to 153.

The first build of the locked testbench on this tree found two faults, both
fixed before the commit: ``dr1_short`` hung after a run of one-record
segments opened a fifth segment (RV-20), and then sent records out of order
when a lane that skipped a segment read the one before again (RV-21). A fixed
hold of 134 cycles for every segment failed ``dr7_crossing``, which expects a
one-record segment's end within 80 cycles; the hold is the record count plus 6
(RV-24). The testbench then passed 12 of 12, and ``signoff run --only
lock,design,bench,coverage,mutants`` passed (GC 128 mixed and all live, append
128).

Synthesis
---------

``make synth`` of 6a95e86: 74,645 cells, 26,237 registers, 17,773.5 um2 of
cells. Registers by unit from ``flow/netlist_units.py
build/synth/p2l_engine.v``; R8 and R11 from ``runs/r11_merge_tree.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - Unit
     - Registers, R8
     - Registers, R11
     - Registers, R16
   * - ``u_merge``
     - 14,684
     - 7,041
     - 11,517
   * - ``u_sorter``
     - 5,672
     - 5,672
     - 5,729
   * - other units
     - 8,991
     - 8,991
     - 8,991
   * - whole block
     - 29,347
     - 21,704
     - 26,237

The two lanes hold 16 x 2 x 4 words of 65 bits (8,320 flops) against R11's
16 x 4 words of 69 bits (4,416); the tree still holds no whole run. The
floorplan stage measured 11,490.0 um2 of cells, 1,912.7 um2 more for scan
flops and 6,413.8 um2 of macros, 57.9% of R11's outline, so the outline was
derived again from this netlist (specification, Outline).
