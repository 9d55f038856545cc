R11: merge tree of release 1.1, depths and read order
=====================================================

Release 1.0's merge tree copied every run into leaf queues of 10 words, 14,684
flops of the block's 29,347. R11 is the synthesis and the unit test of the tree
that reads the run buffers in place (5e25b41): each leaf holds a head register
and a queue of three words, and each buffer's read port chooses its read in the
cycle of the request.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Registers, R8
     - Registers, R11
     - Cells, R8
     - Cells, R11
   * - ``u_merge``
     - 14,684
     - 7,041
     - 36,007
     - 23,636
   * - ``u_sorter``
     - 5,672
     - 5,672
     - 14,056
     - 14,167
   * - ``u_staging``
     - 3,298
     - 3,298
     - 9,406
     - 9,406
   * - ``u_hazard``
     - 1,915
     - 1,915
     - 11,168
     - 11,168
   * - ``u_validity``
     - 1,140
     - 1,140
     - 3,664
     - 3,664
   * - ``u_apb``
     - 1,040
     - 1,040
     - 3,237
     - 3,237
   * - ``u_output``
     - 923
     - 923
     - 1,625
     - 1,625
   * - ``u_append``
     - 675
     - 675
     - 1,544
     - 1,544
   * - whole block (flat)
     - 29,347
     - 21,704
     - 80,485
     - 68,320

Registers by unit come from the flat netlist of the flow
(``flow/netlist_units.py build/synth/p2l_engine.v``), with the reset
synchronizers counted under ``u_apb``. Cells by unit come from a second
synthesis that keeps the units apart (``make synth-units``, 80,726 and 68,466
cells in all), since a flat netlist does not name the unit of a gate. The R8
column is the same two commands on the checkout of release 1.0 (74478b3).

The floorplan stage measured 9,943.2 um2 of cells, 1,582.2 um2 more for the
scan flops and 6,413.8 um2 of macros, from which the specification derives the
outline of release 1.1 (240.948 x 150.120 um).

Unit test
---------

``make merge-test`` drives the sorter and the tree from reset with full segments
at full rate and counts, from segment 8 on, the segments whose first word comes
more than 128 cycles after the one before (2,000 segments a pattern, seed 1).
Every run was in order, with every word, segment number, count, flag and parity
right, also with 30% back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 10 38 10 10 10 10 12

   * - Queue
     - Order of run reads at a port
     - Ordered, equal
     - Reversed
     - Smallest in one run
     - Random
     - New pattern every segment
   * - 3
     - lowest leaf first (first draft)
     - 0
     - 1,991
     - fail
     - fail
     - fail
   * - 3
     - leaf sent a word last cycle, then current runs, highest leaf first
     - 0
     - 0
     - 17
     - 6
     - 659
   * - 4
     - the same
     - 0
     - 0
     - 32
     - 6
     - 601
   * - 6
     - the same
     - 0
     - 0
     - 25
     - 13
     - 502
   * - 10
     - the same
     - 0
     - 0
     - 3
     - 1
     - 7
   * - 3
     - fewest words first, lowest leaf first
     - 0
     - 1,991
     - 18
     - 0
     - 641
   * - 4
     - fewest words first, highest leaf first
     - 0
     - 0
     - 9
     - 0
     - 470
   * - 3
     - head taken, then head waiting, then later run, fewest words and highest
       leaf first (built)
     - 0
     - 0
     - 16
     - 0
     - 678
   * - 8
     - the same
     - 0
     - 0
     - 10
     - 0
     - 15
   * - 4
     - the same, and the run written last first
     - 0
     - 1,991
     - 10
     - 2
     - 366
   * - 4
     - the same, and the leaf whose newest word is smallest first (read
       forecast, two cycles old)
     - 0
     - 1,991
     - 13
     - 4
     - 526

Holding each segment's first word until a fixed 128 to 131 cycles after its
``run_start`` changed none of these figures, and neither did a release path two
cycles shorter (with the sorter's release register taken out). The first draft,
with lowest leaf first, also measured GC in the ``workload`` run at 129 with 3
places and 128 with 4; the built tree measures 128.

The cause is the one read port a buffer. A lost read is never made up, since
the tree sends one word a cycle at most, and at a segment boundary the run
written last (read as it arrives) and the run drained last in the segment before
(whose queue frees only as its last words leave) need the port in the same
cycles. No order of service that sees only the queues' fill serves both the
reversed case and its mirror, where run 0 is drained last and needed first, and
the forecast by key came two cycles late. Deeper queues help only the mixed
patterns and cost 1,120 flops a place.

We kept 3 places and the class order: four words a leaf, keys in order,
reversed and all equal at 128 cycles a segment with a constant delay, and GC at
128 in the ``workload`` run. At seeds 1 to 5 the other patterns lost cycles at
some boundaries, so their start-up delay crept: random keys in 0 to 2 segments
of 2,000 (the check passes at seed 1 only), the 8 smallest keys in one run in
16 to 21 (131 to 148 cycles of delay), and a new pattern every segment in 641
to 720 (130 to 137). They stay failing checks of ``make merge-test`` and an open
item of the specification (Steady state, RV-12).

A copy of the built tree with one more register stage in its read path took 150
cycles a segment with every pattern and failed, so the test sees a slower tree.
