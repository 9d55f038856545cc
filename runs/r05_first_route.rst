R5 and R6: clock trees, routing and the first whole sign-off
============================================================

R5 (commit d76df05) took the placement of R4 through clock trees, repair at
SS and FF with 50 ps setup and 10 ps hold margins, global and detailed
routing, fill and the GDS merge. R6 (commit 3a46cd7 plus the shift-mode reset
fix) is the same flow on the RTL with the testbench fixes; its sign-off run is
recorded separately once it ends.

Routing needed two changes before it converged. The first detailed route
stopped at 325 M4 and M5 spacing and short markers, all on the pin edge of
run buffer 1 (``u_sorter.u_run1.u_macro``, R0 at x = 209.52 um), where an M5
track crosses each pin and the pins are only three tracks apart. The routing
stage now lays a thin M5 obstruction over such pin columns and removes it
before anything is written. Global routing layer adjustments went from the
placement's values to M2 0.45, M3 0.35, M4 0.15 and M5 to M7 0.1, because the
placement's values left one-track overflows at the run-buffer channel while
M4 to M7 were a quarter used or less.

The whole sign-off on R5 (``build/signoff/full1``, every check but bench,
coverage and mutants) reported::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  gatesim      0 of 24 items passed
    FAIL  structure    3 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  constrained  18 of 19 items passed
    ERROR power        0 of 1 items passed

Causes and fixes, all in later commits:

- gatesim: the two-port macro models flagged a read of the word being
  written before reset had acted (every run from all ones). The check moved
  into RTL assertions that wait for reset.
- power and ir: the workload failed on the netlist because the testbench
  judged ``scan_out``, which only the layout drives.
- structure and crossings: the lockup latches, reserved constant and unread
  port bits, and the six crossings were not listed in the configuration.
- constrained: in shift mode the reset pins carried an input delay with hold
  cut; they are now bounded by set_max_delay as in func.

==========================  =========  =========
Figure                      R5         R6
==========================  =========  =========
Setup WNS at SS (flow)      +60.4 ps   +58.8 ps
Setup at SS (sign-off)      +77.1 ps   see R7
Hold WNS at FF (flow)       +4.7 ps    +6.9 ps
Hold at FF (sign-off)       +4.9 ps    see R7
Cells after routing         103,111    101,526
Buffers                     19,343     16,654
Overflow                    0          0
Router violations           0          0
Clock skew (sign-off)       24.5 ps    see R7
Clock slew at TT            40.7 ps    see R7
==========================  =========  =========

The hold margin at FF stays under the 10 ps kept for the late kit update,
because no repair runs after detailed routing. A trial that repaired scan
paths for hold without the margin, apart from the functional paths, raised
the cell count and lost 140 ps of setup, so it was dropped.

A second trial repaired with a 5 ps hold margin in place of 10 ps, on the same
placement. It ended at 99,501 cells (14,531 buffers) against 101,526, with a
routed hold slack at FF of +6.0 ps against +6.9 ps and setup at SS of
+54.9 ps against +58.8 ps. The flow now uses 5 ps: the larger margin bought
0.9 ps of final slack for 2,000 cells and took the block over the locked
100,000-cell ceiling. The hold margin kept for the late kit update is
therefore about 6 ps, not the 10 ps planned.

Correction (R8): there is no placed-cell ceiling. The locked ``cells`` is the
planned size, which sign-off compares with the synthesized netlist. The 5 ps
margin was settled again in R8 from the estimated effect of the late kit
update (``r08_closure.rst``).
