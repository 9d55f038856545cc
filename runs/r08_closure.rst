R8: closure of the review findings and the whole sign-off
=========================================================

R8 is the layout of commit 24afd44: the ``rl`` end-of-segment change
(b783fac, review finding RV-1), the frozen outline (840b67c, RV-3), and the
testbench with the all-live GC window and the exact credit loops (43855a6,
RV-1 and RV-4). The flow, the margins (50 ps setup at SS, 5 ps hold at FF) and
the merge tree are those of R7. The whole sign-off ran from a clean checkout,
``make signoff SIGNOFF_FLAGS=--record`` (67 minutes with the build, beside the
ECO's sign-off, R9), and ended::

    PASS  slack        36 of 36 items passed, 575 s
    PASS  ir           2 of 2 items passed, 2342 s
    PASS  clocks       16 of 16 items passed, 3112 s
    PASS  gatesim      24 of 24 items passed, 3327 s
    PASS  drc          3 of 3 items passed, 3635 s
    PASS  mutants      2 of 2 items passed, 3717 s
    SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Lines from the report:

- ``ir drop/VDD 1.8309 % (at most 3), 12.8 mV at u_validity.u_tracking.u_macro``
- ``ir drop/VSS 1.6306 % (at most 3), 11.4 mV at u_sorter.u_run1.u_macro``
- worst hold at FF: ``mc_ack_data[12]`` to ``u_hazard.ack_lba[12]``, +2.1 ps,
  an input port path whose budget counts from the mean clock arrival

The ``rl`` change added 25 bits to each of the 8 output-queue words and the
end detection in the validity check: synthesis grew from 79,961 to 80,485
cells. On the frozen core utilization at the floorplan is 52.7% (R7 52.4%).
Global routing ended without overflow, and detailed routing with no
violation.

The hold margin was settled from the late kit update's effect, measured on
this database by ``make eco-estimate`` (the same report sessions with the
kit's and with the raised capacitance)::

    kit    func  ss  setup WNS   54.5  hold WNS    4.7
    kit    func  ff  setup WNS  192.7  hold WNS    2.8
    before func  ss  setup WNS   52.3  hold WNS    7.1
    before func  ff  setup WNS  191.1  hold WNS    4.6

The raised capacitance costs 2.2 ps of setup at SS and gives 1.8 ps of hold at
FF, because it slows data paths more than the clock tree's short leaf
branches. The 5 ps hold margin stays. The plan's 10 ps cost about 2,000 delay
cells in R5 for no gain here.

GC throughput is measured after a warm-up of 1,000 segments, since the merge
tree's start-up delay settles in steps (specification, Steady state). Both
windows take exactly 2,048 cycles for 16 segments, with victim headers
2,048 cycles apart and the latency unchanged across the window (371 cycles).

==============================  ==============  ==============
Figure                          R7              R8
==============================  ==============  ==============
Setup at SS, func (sign-off)    +51.4 ps        +55.0 ps
Setup at FF, func (sign-off)    +188.7 ps       +193.2 ps
Hold at FF (sign-off)           +4.9 ps         +2.1 ps
Hold at SS (sign-off)           +13.5 ps        +3.3 ps
Synthesized cells               79,961          80,474
Placed cells                    99,403          99,705
Utilization at the floorplan    52.4%           52.7%
Die                             260.442 x       260.442 x
                                162.540 um      162.540 um
IR drop VDD / VSS               1.83% / 1.63%   1.83% / 1.63%
Power (workload, TT)            91.3 mW         95.6 mW
Clock skew                      30.7 ps         23.7 ps
Port skew                       14.6 ps         9.4 ps
GC, mixed / all-live            128 / 129 est.  128 / 128
Append                          128             128
==============================  ==============  ==============

R7's all-live figure is the 129 beats a segment that the old format needed.
The project's own checks on the same layout pass: ``check_floorplan`` (52.7%,
the frozen outline), ``check_cells`` (SLVT 4.8%, none of the 26 banned
cells), the four-state X check (no unknown control output in 2,743 core and
545 APB cycles at two seeds) and the scan shift through all 8 chains of the
routed netlist (24 of 24). Macro paths are estimates (typical views only).
