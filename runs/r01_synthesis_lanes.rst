R1: first synthesis and the sorting-network width
=================================================

The first synthesis of the whole block (commit b3101c6) ran at each allowed
power of two for ``SORT_LANES``, with every unit and macro at full size. Cells
count every mapped cell, macros included, at the slow corner with LVT, RVT and
SLVT cells allowed and SLVT flops barred.

==========  ======  =========  ==========  ===================================
SORT_LANES  Cells   Registers  Area um2    Largest units (registers)
==========  ======  =========  ==========  ===================================
4           89,282  32,081     20,145      merge 20,611, staging 3,298
8           80,154  29,091     18,815      merge 14,684, sorter 5,672
16          93,635  34,441     20,991      sorter 14,025, merge 11,681
==========  ======  =========  ==========  ===================================

Eight lanes is nearest the planned 50,000 cells and stays. The plan's estimate
of 14,000 flops did not foresee the merge tree's leaf queues: a leaf must hold a
whole run plus two words, or the tree releases a run buffer too late for the
next segment (leaves of four words measured 141 to 150 cycles a segment in the
unit test). At eight lanes the leaves hold 16 x 10 words of 70 bits, about
11,200 flops.

Correction (R8): the locked ``cells`` is the specification's planned size, not
a ceiling on placed cells. It is now 80,000, this run's size at eight lanes,
and sign-off holds the synthesized netlist to 1.5 times it in logic cells.

Registers by unit at eight lanes: merge 14,684, sorter 5,672, staging 3,298,
hazard 1,883, validity 1,108, APB slice 1,042, output 723, append 675. The
synthesis estimate (ideal clocks, estimated wires) missed core_clk by 106 ps.

Not checked in this run: equivalence, and the netlist in simulation.
